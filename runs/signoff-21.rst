Record run of the compact derivative
====================================

``make compact-signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on the derivative's
final layout, after the two fixes of signoff-20: the ECO stage keeps 20% of
the transition and load limits in hand, and the spares script counts the
clock roots' places as logic. The second moved the spare clusters and with
them the placement, so the layout is new. The run took 13 min 50 s.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 80 s
   PASS  gatesim      24 of 24 items passed, 279 s
   FAIL  goals        5 of 9 items passed, 0 s
           fail power_mw: 94.237 (at most 92.53)
           fail clock_latency_ns: 4.0258 (at most 3.7)
           fail clock_skew_ns: 0.4053 (at most 0.35)
           fail clock_power_mw: 11.469 (at most 11.17)
   figures: ... power_mw=94.237 period_ns=12.207 setup_slack_ns=1.0395 hold_slack_ns=0.0495 ...
   SIGNOFF FAIL valga_acq_compact (not signed off): 28 passed; failed: goals
   PASS spares:  worst reach: 143.9 um
   FAIL clock:   core_clk mean insertion 4.026 ns at the slow corner is over 3.700 ns
                 core_clk skew 0.405 ns at the slow corner is over 0.350 ns
                 core_clk skew is a larger share of the insertion at the fast corner (10.3 %) than at the slow one (10.1 %)
   10 passed, 1 failed

Every check but the goals passes: bench 16 of 16, gatesim 24 of 24, coverage
(lines 99.73%, branches 99.52%), mutants (29 of 30, 17 of 20, the survivors
22, 92, 101 and 109 of release 1.4), equivalence, crossings, slack and
electrical in both modes at all three corners, IR drop, DRC with the density
rules, LVS and antennas. The copy's own scripts pass but the clock check:
utilization 64.98% with the spares, the outline, the floorplan, the layers,
the pin order, the approved cells, 0.43% of hold buffers, the scan flush of
8,023 flops in eight chains, the four-state reset and the spares' reach.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-20
     - This run
   * - setup, ss, func and scan
     - +1.033, +5.603 ns
     - +1.039, +5.543 ns
   * - hold, ff and ss
     - +0.003, +0.204 ns
     - +0.050, +0.311 ns
   * - transition misses
     - 2
     - 0
   * - insertion and skew at ss
     - 4.053, 0.355 ns
     - 4.026, 0.405 ns
   * - clock-pin slew
     - 117.3 ps
     - 120.7 ps
   * - power, clock power
     - 94.13, 11.44 mW
     - 94.24, 11.47 mW
   * - IR drop
     - 0.66%
     - 0.66% (12.0 mV)
   * - wire length
     - 1.673 m
     - 1.675 m
   * - port skew
     - 0.192 ns
     - 0.153 ns

The skew reads 0.405 ns where the ECO stage's size trim read 0.275 ns on the
wires extracted before its repair: the repair and rerouting moved
core_clk_free_gate_tap_1 (34 registers) to 4.30 ns against the slot ring's
3.90 ns. The four goals and the own clock check stand in signoff/pending
with their causes; the derivative is not signed off.

One more fix was tried for the skew and not kept: an ECO trim that leaves
the size of every cell driving more than 400 um of wire, since a resized
cell's nets are routed again and a long trunk may take another way. Its own
measure ended at 0.390 ns, and the clock check read 0.407 ns of skew and
3.981 ns of insertion at ss, the fast corner's share 9.0% against 10.2%. The
skew did not move, so the layout stays that of this run.

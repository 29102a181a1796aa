Record run of release 3.1
=========================

``make compact-signoff SIGNOFF_FLAGS=--record`` on the derivative's final
layout of floorplan B (compact-03), with the ECO stage's trim judged on
routed wires and the input buffers at the pins. The copy was built at eight
threads in build/compact; the sign-off command and the copy's own scripts
took 17 min 12 s.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 81 s
   PASS  clocks       16 of 16 items passed, 163 s
   PASS  power        4 of 4 items passed, 377 s
   PASS  mutants      2 of 2 items passed, 583 s
   PASS  lvs          12 of 12 items passed, 633 s
   PASS  drc          3 of 3 items passed, 940 s
   PASS  goals        9 of 9 items passed, 0 s
           pass power_mw: 91.945 (at most 92.53)
           pass clock_latency_ns: 3.0203 (at most 3.7)
           pass clock_skew_ns: 0.24169 (at most 0.35)
           pass clock_power_mw: 9.8763 (at most 11.17)
   SIGNOFF PASS valga_acq_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS clock:   core_clk skew/mean: 8.0 % slow, 7.5 % fast
   PASS spares:  worst reach: 137.5 um from rebuffer1196 (sky130_fd_sc_hd__buf_2) at (1889.7, 760.2) to cluster 49
   11 passed, 0 failed

Every check passes, the four goals that release 3.0 missed included: bench
16 of 16, gatesim 24 of 24, coverage (lines 99.73% and branches 99.52% with
every bench, 99.5% and 99.4% by the design's own bench),
mutants (29 of 30, 17 of 20, the survivors 22, 92, 101 and 109 of release
1.4), equivalence, crossings, slack and electrical in both modes at all
three corners, IR drop, DRC with the density rules, LVS and antennas. The
copy's own scripts pass 11 of 11: utilization 64.98% with the spares, the
outline, the floorplan, the layers, the pin order, the approved cells, no
hold buffer, the scan flush of 8,023 flops in eight chains, the four-state
reset, the clock check and the spares' reach.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (signoff-21)
     - This run
   * - setup, ss, func and scan
     - +1.039, +5.543 ns
     - +1.509, +5.885 ns
   * - hold, ff and ss
     - +0.050, +0.311 ns
     - +0.060, +0.409 ns
   * - hold buffers
     - 0.43%
     - 0.00%
   * - insertion and skew at ss
     - 4.026, 0.405 ns
     - 3.020, 0.242 ns
   * - skew over insertion, ss and ff
     - 10.1%, 10.3%
     - 8.0%, 7.5%
   * - clock-pin slew at typical
     - 120.7 ps
     - 137.0 ps
   * - power, clock power
     - 94.24, 11.47 mW
     - 91.94, 9.88 mW
   * - IR drop
     - 0.66%
     - 0.91% (16.3 mV)
   * - wire length
     - 1.675 m
     - 1.420 m (release 1.4: 1.282 m)
   * - spares' worst reach
     - 143.9 um
     - 137.5 um

The run renewed the derivative's rows of runs/signoff.csv. The hand-off views
pass their own checks (``make compact-views``, 4 min 5 s), and ``make
compact-views-signoff`` on this run's output finds the SPEF equal to
sign-off's at each corner and the scan models within 8.8 ps of sign-off's
port slacks (tolerance 32 ps).

A first record run on an earlier tree of B (B7 in compact-03) passed as well,
with 91.99 mW, 3.083 ns and 0.294 ns, but its views failed: the ss model's
port slacks strayed up to 33 ps at reg_wdata. That layout was not kept; the
input buffers at the pins and the tree of B10 came after it.

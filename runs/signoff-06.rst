Whole sign-off of the 1.1 clock tree
====================================

A fresh clone of commit 90cb669 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis, the layout flow with the
scripted clock tree to GDS, the ECO stage, the sign-off command, and the
project's own scripts. It took 29 min 20 s on eight threads, and
runs/signoff.csv was renewed from it.

.. code-block:: text

   ECO of valga_acq: 403 cells added, 104 resized, 0 removed, 808 nets rerouted
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        45 of 45 items passed
   OPEN  goals        5 of 6 items passed
           fail clock_power_mw: 15.762 (at most 15.5) [open: ...]
   figures: cell_area_um2=3.8737e+05 wire_length_um=1.2663e+06 power_mw=109.92
            setup_slack_ns=1.1702 hold_slack_ns=0.090829
   SIGNOFF OPEN valga_acq (not signed off): 28 passed; open: goals;
            not applicable: frozen, rebuilt, levels, faults, record
   PASS clock, 31 s
       core_clk skew/mean: 10.3 % slow, 9.7 % fast
       CLOCK PASS
   9 passed, 0 failed

Every check of the sign-off command passes but the goals, where clock power
is 15.76 mW against the 1.1 target of 15.5 mW and stands in signoff/pending
with its cause (clock-03). The other goals pass: clock_latency_ns 3.233 ns
(at most 3.7), clock_skew_ns 0.332 ns (at most 0.35) and setup_slack_ns
+1.170 ns (at least +1.088). The equivalence check proves the new free-branch
gate, and the crossing, structure and gate-level simulation checks take it
without a listing. The layout is the one of clock-03, figure for figure,
since the flow repeats exactly at eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-04 (1.0)
     - signoff-06 (1.1)
   * - mean core_clk insertion, ss / tt / ff (ns)
     - 4.695 / 2.576 / 1.704
     - 3.233 / 1.790 / 1.193
   * - clock skew / port skew (ns)
     - 0.418 / 0.114
     - 0.332 / 0.171
   * - clock-pin slew, typical (ps)
     - 117.5
     - 108.2
   * - clock power / total power, typical (mW)
     - 14.40 / 108.21
     - 15.76 / 109.92
   * - setup slack, ss, func / scan (ns)
     - +1.088 / +7.070
     - +1.170 / +5.421
   * - hold slack, ff (ns)
     - +0.084
     - +0.091
   * - hold buffers
     - 391, 0.44%
     - 509, 0.57%
   * - placed cells / cell area
     - 25,918 / 383,630 um2
     - 26,592 / 387,365 um2
   * - IR drop
     - 0.74%
     - 0.74% (13.3 mV)
   * - mutants caught, with the clock gate bench
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The own scripts all pass: utilization, outline, layers, pin order, approved
cells, hold-buffer area (now against 1%), the scan flush of all eight chains,
the four-state reset run and the new clock check. Left out, as in
signoff-04: the DRC deck's density check, the checks that do not apply to a
flat block without a frozen start, and everything that rests on the SRAMs'
typical views, which stays an estimate.

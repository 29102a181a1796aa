Whole sign-off of release 1.3, the abort ECO
============================================

A fresh clone of commit 9ba04e1 with an empty build folder ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. It rebuilt release 1.2
from the frozen files, applied the abort patch to a copy, synthesized it,
generated the netlist patch, ran the ECO on the 1.2 database, then the
sign-off command on the ECO's configuration (signoff/valga_acq_eco.toml) and
the project's own scripts on the ECO layout. It took 43 min 13 s, about 29 min
of it in sign-off (the DRC deck alone 29 min in parallel with the rest).
runs/signoff.csv gained the figures of valga_acq_eco.

.. code-block:: text

   Abort ECO of valga_acq: 204 cells added by the patch, 38 by repair, 520 spares, 0 diodes; 0 resized, 90 removed, 0 moved
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 90 changes
           note: clock_tree: frozen.except allows 69 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed
   PASS  goals        11 of 11 items passed
   figures: power_mw=92.504 setup_slack_ns=1.2328 hold_slack_ns=0.075914
   SIGNOFF PASS valga_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS clock, 39 s
       core_clk skew/mean: 8.1 % slow, 7.5 % fast
   PASS abort_netlists, 218 s
       14 passed, 0 failed
   PASS abort_equivalence, 22 s
   11 passed, 0 failed

Every check passes, and so do the project's eleven own scripts, two of them
new: the clock gate bench with the abort cases on the patched synthesis's and
the ECO's netlists, and the synthesis tool's equivalence run on the ECO's final
netlist. The frozen check compares the ECO layout with release 1.2's final
DEF: pins, pin order, outline and met5 are unchanged, and the placement and
clock tree differ only by the 90 removed start cells and the 69 new sinks (17
registers of the patch, 52 spare flops) of the frozen table. The ECO record's
headline in this run still read "0 diodes"; the router had added one antenna
buffer, which the record of the following commits counts (eco-02).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (signoff-10)
     - 1.3 (signoff-12)
     - Target
   * - power, typical, workload (mW)
     - 92.39
     - 92.50 (+0.12%)
     - at most 93.31 (1% over 1.2)
   * - clock, sequential, combinational, macro power (mW)
     - 11.14, 21.74, 9.97, 49.54
     - 11.16, 21.81, 9.99, 49.54
     - clock at most 11.24
   * - static IR drop
     - 0.67%, 12.1 mV
     - 0.67%, 12.1 mV
     - under 3%
   * - mean core_clk insertion, ss / tt / ff (ns)
     - 3.437 / 1.905 / 1.264
     - 3.438 / 1.905 / 1.264
     - at most 3.7 at ss
   * - clock skew, ss; ff share against ss share
     - 0.272 ns; 7.6% against 7.9%
     - 0.277 ns; 7.5% against 8.1%
     - at most 0.35 ns; ff not above ss
   * - host_clk insertion, ss / tt / ff (ns)
     - 2.033 / 1.116 / 0.735
     - 2.042 / 1.121 / 0.738
     - 
   * - port skew (ns)
     - 0.113
     - 0.112
     - within the 0.5 ns band
   * - clock-pin slew, typical (ps)
     - 141.3
     - 142.3
     - under 150
   * - setup slack, ss, func / scan (ns)
     - +1.233 / +5.541
     - +1.233 / +5.454
     - at least +1.088
   * - hold slack, ff (ns)
     - +0.076
     - +0.076
     - met
   * - hold buffers
     - 653, 0.76%
     - 658, 0.76%
     - at most 1%
   * - placed cells, utilization
     - 26,183, 46.8%
     - 26,856, 47.0% (520 spares)
     - 
   * - cells added, removed, resized, moved
     - 
     - 763 (204 patch, 38 repair, 520 spares, 1 antenna), 90, 0, 0
     - patch at most 1,000, none moved
   * - mutants caught, all / control
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20 (28 and 15 by the design's bench alone)
     - 26 of 30, 14 of 20
   * - coverage, lines / branches
     - 
     - 99.7% / 99.5%
     - 

Left out, as before: the DRC deck's density check, and everything that rests
on the SRAMs' typical views, which stays an estimate. Two SRAM clock pins
(the capture RAMs' second port, unused) carry no clock, as in 1.2.

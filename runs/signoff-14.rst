Whole sign-off of release 1.4, the metal-only ECO
=================================================

A fresh clone of commit 9f7b491 with an empty build folder ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. It rebuilt release 1.2
from the frozen files, release 1.3 from its patch and ECO scripts, applied the
second patch to a copy, synthesized it, mapped the change onto the spares, ran
the metal-only ECO on the 1.3 database, then the sign-off command on the
metal configuration (signoff/valga_acq_metal.toml) and the project's own
scripts on the metal ECO layout. It took 51 min, about 45 min of it in
sign-off and the own scripts (the DRC deck 31 min in parallel with the rest).
runs/signoff.csv gained the figures of valga_acq_metal. The layouts of
releases 1.3 and 1.4 that the clone built are byte for byte those of eco-03
(equal DEF files).

.. code-block:: text

   Metal-only ECO of valga_acq: 25 spares used, 443 left; 0 cells added, 0 removed, 0 resized, 0 moved;
   59 nets routed again, 7 more changed by the router
   ECO RECORD PASS
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 3 changes
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        14 of 14 items passed
   figures: power_mw=92.526 setup_slack_ns=1.2328 hold_slack_ns=0.075743
   SIGNOFF PASS valga_acq_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS clock, 46 s
       core_clk skew/mean: 8.1 % slow, 7.5 % fast
   PASS metal_netlists, 340 s
       20 passed, 0 failed
   PASS metal_equivalence, 28 s
   PASS metal_layers, 46 s
   12 passed, 0 failed

Every check passes, and so do the project's twelve own scripts, two of them
new to this configuration: the clock gate bench with the abort and DROPPED
cases on the copy's synthesized netlist and on the metal ECO's final netlist,
and the comparison of every GDS layer with release 1.3's. The frozen check
compares the layout with release 1.3's final DEF: pins, pin order, outline,
base layers (every cell and filler in its place) and met5 are unchanged, and
the clock tree differs only by the three spare flops of the exceptions. The
goals hold cells added, removed, resized and moved at 0.

A first run of the same command on commit db62815 failed on crossings alone,
with 29 other checks and the twelve own scripts passing: the spare flop that
holds bit 16 of the held status word (spare_8_sdfrtp_1) crossed to status_q[16]
with no [[crossing]] entry, since sign-off knows it by its instance name and
not as u_regs.status_hold_q. It now stands in that register's qualified
crossing entry, and a crossings run on the layout passed before this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (signoff-12)
     - 1.4 (signoff-14)
     - Target
   * - power, typical, workload (mW)
     - 92.50
     - 92.53 (+0.02%)
     - at most 93.43 (1% over 1.3)
   * - clock, sequential, combinational, macro power (mW)
     - 11.16, 21.81, 9.99, 49.54
     - 11.17, 21.82, 9.99, 49.54
     - clock at most 11.27
   * - setup ss, func / scan shift (ns)
     - +1.233 / +5.454
     - +1.233 / +5.457
     - at least +1.088
   * - hold ff (ns), hold buffers
     - +0.076, 0.76%
     - +0.076, 0.76%
     - met, at most 1%
   * - core_clk insertion, skew at ss (ns)
     - 3.438, 0.277
     - 3.438, 0.277
     - at most 3.7, 0.35
   * - skew share ss / ff
     - 8.1% / 7.5%
     - 8.1% / 7.5%
     - ff not above ss
   * - clock-pin slew, typical (ps)
     - 142.3
     - 142.5
     - under 150
   * - static IR drop
     - 0.67%
     - 0.67%
     - under 3%
   * - cells added, removed, resized, moved
     - 763, 90, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0

Left out, as before: the DRC deck's density check, and everything that rests
on the SRAMs' typical views (their paths, power and IR drop), which stays an
estimate.

Release sign-off of release 1.4
===============================

A fresh clone of commit ee52a8a with an empty build folder ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``: releases 1.2 and 1.3
rebuilt from the frozen files, the copy with both patches, its synthesis, the
netlist patch onto the spares, the metal-only ECO on the 1.3 database, the
sign-off command on the metal configuration under the release bars, and the
project's own scripts on the metal ECO layout. It took 56 min 54 s.

.. code-block:: text

   Metal-only ECO of valga_acq: 25 spares used, 443 left; 0 cells added, 0 removed, 0 resized, 0 moved;
   59 nets routed again, 7 more changed by the router
   ECO RECORD PASS
   PASS  frozen       7 of 7 items passed, 371 s
   PASS  mutants      2 of 2 items passed, 426 s
   PASS  drc          3 of 3 items passed, 1927 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_hypothesis=8192 ... power_mw=92.526 period_ns=12.207 setup_slack_ns=1.2328 hold_slack_ns=0.075743
   SIGNOFF PASS valga_acq_metal: 31 passed; not applicable: rebuilt, levels, faults
   PASS clock, 51 s
   PASS metal_netlists, 367 s
   PASS metal_equivalence, 31 s
   PASS metal_layers, 50 s
   12 passed, 0 failed

Every check passes under the release bars, the figure record against
signoff-14's row of runs/signoff.csv included, and so do the twelve own
scripts. The figures equal signoff-14's. The commits after ee52a8a change
documents, run records and pictures only.

Left out, as in signoff-14: the DRC deck's density check, and everything that
rests on the SRAMs' typical views, which stays an estimate.

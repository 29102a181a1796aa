Release sign-off of release 1.3
===============================

A fresh clone of commit 31dba34 with an empty build folder ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``: release 1.2 rebuilt
from the frozen files, the patched copy, its synthesis, the netlist patch, the
abort ECO on the 1.2 database, the sign-off command on the ECO's configuration
under the release bars, and the project's own scripts on the ECO layout. It
took 43 min 25 s.

.. code-block:: text

   Abort ECO of valga_acq: 204 cells added by the patch, 38 by repair, 520 spares, 1 antenna cells; 0 resized, 90 removed, 0 moved; 542 nets routed again, 155 more changed by the router
   ECO RECORD PASS
   PASS  frozen       7 of 7 items passed, 346 s
   PASS  mutants      2 of 2 items passed, 310 s
   PASS  drc          3 of 3 items passed, 1729 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_hypothesis=8192 ... power_mw=92.504 period_ns=12.207 setup_slack_ns=1.2328 hold_slack_ns=0.075914
   SIGNOFF PASS valga_acq_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS clock, 40 s
   PASS abort_netlists, 204 s
   PASS abort_equivalence, 22 s
   11 passed, 0 failed

Every check passes under the release bars, the figure record against
signoff-12's row of runs/signoff.csv included, and so do the eleven own
scripts. The figures equal signoff-12's. The ECO record now counts the one
antenna buffer that the global router adds (eco-02). The commits after 31dba34
change documents, run records and pictures only.

Left out, as in signoff-12: the DRC deck's density check, and everything that
rests on the SRAMs' typical views, which stays an estimate.

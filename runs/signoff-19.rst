Release bars on release 2.0, from a clean checkout
==================================================

A fresh clone of commit 24d2592 with an empty build folder ran ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release``, which now judges the grade. It made the
grade's copy with the corrected bench, built it from synthesis to the ECO
stage's GDS, then ran the sign-off command on signoff/valga_acq_fast.toml
under the release bars, the copy's own scripts on its layout, the clock gate
bench on the grade's netlists and the grade's own bench in the simulator, in
32 min 41 s. The final DEF equals signoff-18's byte for byte, and the GDS
record for record but for the library's and cells' date stamps.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  gatesim      24 of 24 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 467 s
   PASS  lvs          12 of 12 items passed, 698 s
   PASS  drc          3 of 3 items passed, 1112 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=108.8 period_ns=10.172 setup_slack_ns=0.84127 hold_slack_ns=0.061222 ...
   SIGNOFF PASS valga_acq_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   9 passed, 0 failed
   PASS fast_netlists, 339 s
       24 passed, 0 failed
   PASS fast_bench, 5 s

Every check passes under the release bars, the figure record among them, so
the grade's figures equal those recorded by signoff-18 (setup +0.841 ns,
hold +0.061 ns, 108.80 mW). Coverage and mutants pass the release bars on the
design's own bench alone (lines 99.6%, branches 99.4%, 27 of 30 and 16 of 20).
The copy's nine own scripts and the project's two on the grade pass. Release
2.0 is signed off, commit 24d2592, tag v2.0. Not run here: the views
(views-06 stands, as the layout did not change) and the frozen releases'
sign-off targets.

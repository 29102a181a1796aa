Release 1.1 after the ECO's size trim
=====================================

A fresh clone of commit 763a3d9 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release``: synthesis, the layout flow with the
scripted clock tree to GDS, the ECO stage with its size trim, the sign-off
command with the release bars, and the project's own scripts. It took
27 min 34 s. signoff-07 had run the same bars on the tree before the ECO's
size trim.

.. code-block:: text

   ECO of valga_acq: 403 cells added, 105 resized, 0 removed, 810 nets rerouted
   FAIL  goals        5 of 6 items passed
           fail clock_power_mw: 15.757 (at most 15.5) [open: ...]
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL valga_acq (not signed off): 29 passed; failed: goals;
            not applicable: frozen, rebuilt, levels, faults
   PASS clock, 49 s
   9 passed, 0 failed

Under the release bars the one open item, clock power at 15.76 mW against
the 1.1 target of 15.5 mW, fails the run, so release 1.1 is not signed off on
clock power. Every other check passes. The record check found every figure
equal to runs/signoff.csv from signoff-08, so the rebuilt layout is the one
that signoff-08 judged (skew 0.296 ns, setup +1.171 ns, hold +0.093 ns), and
the project's own scripts pass 9 of 9. The release bars count the design's
own bench alone for the mutant check, which catches 28 of 30 mutants and 17
of 20 in control logic (93.3% and 85.0%), above the bars of 26 and 14.

The views of this layout were built and checked in the clone of signoff-08 at
this commit (views-02). Commits after 763a3d9 change documents, run records
and the pictures only.

Left out, as in signoff-08: the DRC deck's density check, the checks that do
not apply to a flat block without a frozen start, and everything that rests on
the SRAMs' typical views, which stays an estimate.

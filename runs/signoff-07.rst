Release 1.1
===========

A fresh clone of commit cc9bf21 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release``: synthesis, the layout flow with the
scripted clock tree to GDS, the ECO stage, the sign-off command with the
release bars, and the project's own scripts. It took 25 min 48 s.

.. code-block:: text

   ECO of valga_acq: 403 cells added, 104 resized, 0 removed, 808 nets rerouted
   FAIL  goals        5 of 6 items passed
           fail clock_power_mw: 15.762 (at most 15.5) [open: ...]
   PASS  record       17 of 17 items passed
   figures: cell_area_um2=3.8737e+05 wire_length_um=1.2663e+06 power_mw=109.92
            setup_slack_ns=1.1702 hold_slack_ns=0.090829
   SIGNOFF FAIL valga_acq (not signed off): 29 passed; failed: goals;
            not applicable: frozen, rebuilt, levels, faults
   PASS clock, 34 s
   9 passed, 0 failed

Under the release bars an open item fails, so the one pending row, clock
power at 15.76 mW against the 1.1 target of 15.5 mW, fails the run: release
1.1 is not signed off on clock power. Every other check passes, the record
check found every figure equal to runs/signoff.csv from signoff-06, so the
rebuilt layout is the one that signoff-06 judged, and the project's own
scripts pass 9 of 9. The release bars count the design's own bench alone for
the mutant check, which catches 28 of 30 mutants and 17 of 20 in control
logic (93.3% and 85.0%), above the bars of 26 and 14.

The views of this layout were built and checked in the clone of signoff-06
(views-02), from commit cefe403, whose only change to the build is the hand-off
SDC check's tolerance. Commits after cc9bf21 change documents, run records,
the pictures and that tolerance.

Left out, as in signoff-06: the DRC deck's density check, the checks that do
not apply to a flat block without a frozen start, and everything that rests on
the SRAMs' typical views, which stays an estimate.

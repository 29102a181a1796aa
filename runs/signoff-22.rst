Release bars on the compact derivative, from a clean checkout
==============================================================

A fresh clone of commit 3ada5f6 with an empty build folder ran ``make
compact-signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``. It made the
derivative's copy, synthesized it, built it to the ECO stage's GDS, then ran
the sign-off command under the release bars and the copy's own scripts, in
22 min 45 s (while a CI run shared the machine).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 895 s
   FAIL  goals        5 of 9 items passed, 0 s
           fail power_mw: 94.237 (at most 92.53) [open: ...]
           fail clock_latency_ns: 4.0258 (at most 3.7) [open: ...]
           fail clock_skew_ns: 0.4053 (at most 0.35) [open: ...]
           fail clock_power_mw: 11.469 (at most 11.17) [open: ...]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for valga_acq_compact: run once with --record, and commit it
   figures: ... power_mw=94.237 period_ns=12.207 setup_slack_ns=1.0395 hold_slack_ns=0.0495 ...
   SIGNOFF FAIL valga_acq_compact (not signed off): 28 passed; failed: goals, record
   10 passed, 1 failed  (own scripts; the clock check fails as in signoff-21)

Every figure equals signoff-21's: the derivative rebuilds from its committed
files to the same layout. The release bars fail the four pending goals, as
they must, and the figure record, because the record run's rows for the
derivative were committed only after this clone was made (runs/signoff.csv
now holds them). The derivative is not signed off, so ``make signoff`` keeps
judging release 2.0 and no release tag was made.

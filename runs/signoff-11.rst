Release bars of release 1.2
===========================

A fresh clone of commit e38f58d with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release``. The commit holds the layout, scripts
and settings of signoff-10 (82a7a89) and the documents, run records, pictures
and views' checks written after it, with runs/signoff.csv as signoff-10
renewed it. It took 22 min 7 s on eight threads.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed
   figures: cell_area_um2=3.8452e+05 power_mw=92.387 setup_slack_ns=1.2328 hold_slack_ns=0.076109
   SIGNOFF PASS valga_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS clock, 26 s
       core_clk skew/mean: 7.9 % slow, 7.6 % fast
       CLOCK PASS
   9 passed, 0 failed

Every check passes under the release bars, the figure record included, so
the layout rebuilt from a clean checkout gave signoff-10's figures again:
92.39 mW and 11.14 mW of clock power at typical, 3.437 ns of mean insertion
and 0.272 ns of skew at ss, setup +1.233 ns, hold +0.076 ns and 0.67% of IR
drop. The project's nine own scripts pass. Release 1.2 is this commit, tagged
v1.2 in the repository.

Left out, as in signoff-10: the DRC deck's density check, the checks that do
not apply to a flat block without a frozen start, and everything that rests
on the SRAMs' typical views, which stays an estimate.

Release bars for release 3.1 from a clean checkout
==================================================

A fresh clone of commit 454bd62, with build/ inside the clone, ran ``make
signoff SIGNOFF_FLAGS=--release`` at eight threads: the derivative's copy
from synthesis to GDS with its ECO stage, the sign-off command under the
release bars, and the copy's own scripts. It took 21 min 34 s while a CI run
shared the machine for its first 12 minutes.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 47 s
   PASS  slack        45 of 45 items passed, 55 s
   PASS  clocks       16 of 16 items passed, 100 s
   PASS  gatesim      24 of 24 items passed, 216 s
   PASS  power        4 of 4 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 378 s
   PASS  lvs          12 of 12 items passed, 475 s
   PASS  drc          3 of 3 items passed, 727 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... wire_length_um=1.4198e+06 power_mw=91.945 period_ns=12.207 setup_slack_ns=1.5094 hold_slack_ns=0.059565 ...
   SIGNOFF PASS valga_acq_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
       core_clk skew/mean: 8.0 % slow, 7.5 % fast
       worst reach: 137.5 um from rebuffer1196 (sky130_fd_sc_hd__buf_2) at (1889.7, 760.2) to cluster 49
   11 passed, 0 failed

The figure record compares the 17 figures of runs/signoff.csv that the record
run (signoff-23) wrote, and every one agrees. The clone's final DEF and
netlist are byte for byte those of signoff-23's build, and the GDS records
are equal but for the dates in its 630 library and structure records. Release
3.1 is commit 454bd62 (tag v3.1).

The same command from a clean clone of 6c3a67b (the head after the release's
comment, record and README changes), on a replaced machine with every build
made afresh, took 25 min 17 s and gave SIGNOFF PASS with 30 checks, the
figure record's 17 of 17 included, the same figures line and the copy's own
scripts 11 of 11 (the clock check's 8.0% and 7.5%, the worst reach 137.5 um).
That build was not compared byte for byte with signoff-23's, which this
machine no longer holds.

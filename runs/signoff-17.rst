Release bars on the 98.304 MHz grade, from a clean checkout
===========================================================

A fresh clone of commit b244c88 with an empty build folder ran ``make
fast-signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``. It made the grade's copy,
built it from synthesis to the ECO stage's GDS, then ran the sign-off command
on signoff/valga_acq_fast.toml under the release bars, the copy's own scripts
and the gate bench on the grade's netlists, in 45 min 52 s. The layout it built is byte for
byte that of signoff-16 (equal final DEF files).

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 98 s
           fail run/test=abort,sink=random,seed=13: PROGRESS sweep: no abort landed 10793 cycles after the search command
   ERROR coverage     1 of 2 items passed, 98 s
   ERROR mutants      0 of 1 items passed, 161 s
           error run: with no mutant on, run test=registers,sink=random,seed=9 ... capture end sweep: the commands did not cross the end of the capture
   FAIL  gatesim      20 of 24 items passed, 273 s
   PASS  lvs          12 of 12 items passed, 1061 s
   PASS  drc          3 of 3 items passed, 1734 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_hypothesis=8192 power_mw=108.8 period_ns=10.172 setup_slack_ns=0.84127 hold_slack_ns=0.061222
   SIGNOFF FAIL valga_acq_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
   9 passed, 0 failed

The release bars allow no open row, so the four checks that signoff-16 left
open on the rows of signoff/pending fail here, on the same runs and for the
same reason: the locked bench's abort and capture-end sweeps cannot land
their offsets at 1.966 core cycles per host cycle (sim-04). Every other check
passes, the figure record among them (17 figures equal to runs/signoff.csv),
and the copy's nine own scripts pass. The grade is therefore not signed off.

The gate bench on the netlists (fast_netlists) passes 22 runs of 24; the two
misses are ``dropped_progress`` seed 43 on the synthesized and on the final
netlist, the locked gate bench run of the same class.

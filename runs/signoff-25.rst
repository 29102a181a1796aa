Sign-off of every maintained release from a clean checkout
===========================================================

A fresh clone of commit 14e512d, with build/ inside the clone, ran ``make
signoff SIGNOFF_FLAGS=--release``. It rebuilt release 1.4 (release 1.2's
database from the frozen files, the abort ECO, the metal-only ECO), release
2.0 in the grade's copy and release 3.1 in the derivative's copy, each at
eight threads, and judged each with the sign-off command under the release
bars and with its own scripts. The copies took the derivatives' own files in
place of the frozen ones, as they now stand in fast/ and compact/. The run
took 100 min 4 s.

.. code-block:: text

   release 2.0 layout done, exit 0, 417 s
   release 1.4 layout done, exit 0, 823 s
   release 2.0 signoff done, exit 0, 2240 s
   release 3.1 layout done, exit 0, 536 s
   release 1.4 signoff done, exit 0, 2177 s
   release 3.1 signoff done, exit 0, 1168 s
   PASS release 1.4 (make signoff-metal, signoff/valga_acq_metal.toml): SIGNOFF PASS valga_acq_metal: 31 passed; not applicable: rebuilt, levels, faults; own scripts 12 of 12
       final DEF f8e68a62dab89236, netlist 574133257d583967 (build/flow/results/sky130hd/valga_acq/metal)
   PASS release 2.0 (make fast-signoff, signoff/valga_acq_fast.toml): SIGNOFF PASS valga_acq_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults; own scripts 11 of 11
       final DEF c45e36a12796e8eb, netlist 5411a90192fb8a2a (build/fast/work/flow/results/sky130hd/valga_acq/eco)
   PASS release 3.1 (make compact-signoff, signoff/valga_acq_compact.toml): SIGNOFF PASS valga_acq_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults; own scripts 11 of 11
       final DEF 1667cedb94ffa722, netlist 7c9ec12b5f0d1a28 (build/compact/work/flow/results/sky130hd/valga_acq/eco)
   3 of 3 releases signed off

Every release passes, the figure record included (17 of 17 for each, against
its row of runs/signoff.csv), and so do its own scripts. The figures lines
repeat the releases' record runs:

.. list-table::
   :header-rows: 1

   * - Release
     - Setup, hold (ns)
     - Power (mW)
     - Wire (m)
     - Record run
   * - 1.4
     - +1.2328, +0.075743
     - 92.526
     - 1.2823
     - signoff-14
   * - 2.0
     - +0.84127, +0.061222
     - 108.8
     - 1.3754
     - signoff-18
   * - 3.1
     - +1.5094, +0.059565
     - 91.945
     - 1.4198
     - signoff-23

The own clock check reads core_clk's skew over mean insertion at 8.1% slow
and 7.5% fast for 1.4, 7.9% and 7.6% for 2.0, and 8.0% and 7.5% for 3.1, and
the derivative's spare check the same worst reach, 137.5 um.

Layouts against the release commits
-----------------------------------

This machine no longer holds the record builds of releases 1.4 and 2.0, and
its build of 3.1 is one of commit 6c3a67b. So each release commit was built
beside the others on the same machine, in fresh clones at eight threads:
``make metal-eco`` at ee52a8a (12 min 11 s), ``make fast-eco`` at 24d2592
(6 min 13 s) and ``make compact-eco`` at 454bd62 (7 min 28 s). The final DEF
and netlist of every release are byte for byte those of its release commit,
and 6c3a67b's build of 3.1 gives the same checksums too. Release 1.2's and
1.3's final DEFs, on the way to 1.4, are equal as well.

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF, netlist (sha256, first 16 digits)
     - Release commit's build
   * - 1.2 (base)
     - 3ada0c33dac67448 (DEF)
     - equal
   * - 1.3 (abort)
     - 228003ac66046a04 (DEF)
     - equal
   * - 1.4 (metal)
     - f8e68a62dab89236, 574133257d583967
     - equal
   * - 2.0
     - c45e36a12796e8eb, 5411a90192fb8a2a
     - equal
   * - 3.1
     - 1667cedb94ffa722, 7c9ec12b5f0d1a28
     - equal

The derivatives' copies made from their own files equal those made from the
old patches file for file, but for the root Makefile, scripts/ and the tool
notes, which no layout stage reads. The grade's files equal what its locked
patch makes of the frozen files (``make fast-files``).

Machine
-------

1.4's layout was built while 2.0 was built and judged, and 3.1's while 1.4
was judged, so the sign-off command ran for one release at a time. Sampled
every 30 s, the load peaked at 17.6 on 15 cores (1.4's sign-off beside 3.1's
layout) and the memory in use at 16.4 GB of 47 GB. The DRC deck takes one
core for 17 to 27 minutes of each sign-off.

The total line of this first run read ``every release in 1168 s``, which is
3.1's sign-off alone: the step timer and the total shared one shell
variable. Commit 4bd200d gives each step its own. Nothing else changed in
the build.

Confirming run
--------------

The same command from a fresh clone of 58bc45a, the head with the timer mended
and the documents of this change, gave the same result in 73 min 24 s:

.. code-block:: text

   release 2.0 layout done, exit 0, 329 s
   release 1.4 layout done, exit 0, 625 s
   release 2.0 signoff done, exit 0, 1527 s
   release 3.1 layout done, exit 0, 410 s
   release 1.4 signoff done, exit 0, 1651 s
   release 3.1 signoff done, exit 0, 897 s
   every release in 4404 s
   PASS release 1.4 (...): SIGNOFF PASS valga_acq_metal: 31 passed; ...; own scripts 12 of 12
       final DEF f8e68a62dab89236, netlist 574133257d583967 (build/flow/results/sky130hd/valga_acq/metal)
   PASS release 2.0 (...): SIGNOFF PASS valga_acq_fast: 30 passed; ...; own scripts 11 of 11
       final DEF c45e36a12796e8eb, netlist 5411a90192fb8a2a (build/fast/work/flow/results/sky130hd/valga_acq/eco)
   PASS release 3.1 (...): SIGNOFF PASS valga_acq_compact: 30 passed; ...; own scripts 11 of 11
       final DEF 1667cedb94ffa722, netlist 7c9ec12b5f0d1a28 (build/compact/work/flow/results/sky130hd/valga_acq/eco)
   3 of 3 releases signed off

Each figures line equals the first run's, the figure record passes 17 of 17
for each release, and the checksums are the same. The load peaked at 17.4
and the memory in use at 15.7 GB. The steps took less time than in the first
run, the 2.0 sign-off 1,527 s against 2,240 s, with nothing else on the
machine in either; the sign-off command's step times were not compared.

Unchecked: the GDS files were not compared, since their records carry the
date of each build. Release 1.4's configuration leaves the DRC deck's density
rules out (its DRC check notes "density was not checked"), as in signoff-14
and signoff-15, while those of 2.0 and 3.1 run them.

Sign-off of every maintained release without the derivatives' second copies
============================================================================

A fresh clone of commit 53137a1, with build/ inside the clone, ran ``make
signoff SIGNOFF_FLAGS=--release``. At that commit the compact derivative's copy
runs the project's Makefile with compact/derivative.mk, which holds only its
ECO stage's changes, in place of a whole Makefile of its own, and the grade's
patch, fast/grade.patch, holds only its sections under rtl/ and of
design.json; the grade's flow settings, constraints and floorplan check stand
only in fast/flow/, fast/constraints/ and fast/scripts/. The run rebuilt
release 1.4 (release 1.2's database from the frozen files, the abort ECO, the
metal-only ECO), release 2.0 in the grade's copy and release 3.1 in the
derivative's copy, each at eight threads, and judged each with the sign-off
command under the release bars and with its own scripts. It took 59 min 29 s.

.. code-block:: text

   release 2.0 layout done, exit 0, 269 s
   release 1.4 layout done, exit 0, 514 s
   release 2.0 signoff done, exit 0, 1281 s
   release 3.1 layout done, exit 0, 306 s
   release 1.4 signoff done, exit 0, 1311 s
   release 3.1 signoff done, exit 0, 707 s
   every release in 3568 s
   PASS release 1.4 (make signoff-metal, signoff/valga_acq_metal.toml): SIGNOFF PASS valga_acq_metal: 31 passed; not applicable: rebuilt, levels, faults; own scripts 12 of 12
       final DEF f8e68a62dab89236, netlist 574133257d583967 (build/flow/results/sky130hd/valga_acq/metal)
   PASS release 2.0 (make fast-signoff, signoff/valga_acq_fast.toml): SIGNOFF PASS valga_acq_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults; own scripts 11 of 11
       final DEF c45e36a12796e8eb, netlist 5411a90192fb8a2a (build/fast/work/flow/results/sky130hd/valga_acq/eco)
   PASS release 3.1 (make compact-signoff, signoff/valga_acq_compact.toml): SIGNOFF PASS valga_acq_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults; own scripts 11 of 11
       final DEF 1667cedb94ffa722, netlist 7c9ec12b5f0d1a28 (build/compact/work/flow/results/sky130hd/valga_acq/eco)
   3 of 3 releases signed off

Every release passes under the release bars, the figure record included (17
of 17 for each), and so do its own scripts: 12 of 12 for 1.4, 11 of 11 for
2.0 and for 3.1. Each figures line is the same, character for character, as
in the confirming run of signoff-25 (setup +1.2328, +0.84127 and +1.5094 ns;
hold +0.075743, +0.061222 and +0.059565 ns; power 92.526, 108.8 and
91.945 mW).

Checksums against signoff-25
----------------------------

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF, netlist (sha256, first 16 digits)
     - signoff-25
   * - 1.4 (metal)
     - f8e68a62dab89236, 574133257d583967
     - equal
   * - 2.0
     - c45e36a12796e8eb, 5411a90192fb8a2a
     - equal
   * - 3.1
     - 1667cedb94ffa722, 7c9ec12b5f0d1a28
     - equal

signoff-25 found these equal to the builds of the release commits ee52a8a,
24d2592 and 454bd62. Before the clean run, ``make fast-eco`` and ``make
compact-eco`` in the working build of the two changes gave the same
checksums for 2.0 and 3.1, and the derivative's repair stamp names the same
files as the one that signoff-25's build of the whole Makefile wrote, the
hashes of the extracted parasitics aside (the SPEF files carry their date).

The copies against those of signoff-25's confirming run, file for file: the
grade's copy differs only in the root Makefile, scripts/test.sh and the tool
notes, so its RTL and design description are the same files. The
derivative's copy differs in the Makefile (now the project's), the new
derivative.mk, scripts/test.sh and the tool notes.

Machine
-------

1.4's layout was built while 2.0 was built and judged, and 3.1's while 1.4
was judged, so the sign-off command ran for one release at a time. Sampled
every 30 s, the load peaked at 15.9 on 15 cores and the memory in use at
17.7 GB of 47 GB. The steps took less time than in signoff-25 (2.0's
sign-off 1,281 s against 1,527 and 2,240 s); the sign-off command's own step
times were not compared.

Unchecked: the GDS files were not compared, since their records carry the
date of each build. Release 1.4's configuration leaves the DRC deck's density
rules out, as in signoff-14, signoff-15 and signoff-25, while those of 2.0
and 3.1 run them.

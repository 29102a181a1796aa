Sign-off of releases 1.5, 2.1 and 3.2 under the release bars
============================================================

A fresh clone of commit 794b532, with build/ inside the clone, ran ``make
signoff SIGNOFF_FLAGS=--release``. It rebuilt release 1.5 (release 1.2's
database from the frozen files, the abort ECO, and the metal-only ECO with
release 1.4's change and the status mend), release 2.1 (release 2.0's layout
in build/fast_base and the metal change on it) and release 3.2 (release 3.1's
layout in build/compact_base and the metal change on it), each at eight
threads, and judged each with the sign-off command under the release bars and
with its own scripts.

.. code-block:: text

   release 2.1 layout done, exit 0, 839 s
   release 1.5 layout done, exit 0, 1121 s
   release 2.1 signoff done, exit 0, 2727 s
   release 3.2 layout done, exit 0, 27 s
   release 1.5 signoff done, exit 0, 3009 s
   release 3.2 signoff done, exit 1
   PASS release 1.5 (make signoff-metal, signoff/valga_acq_metal.toml): SIGNOFF PASS valga_acq_metal: 31 passed; not applicable: rebuilt, levels, faults; own scripts 12 of 12
       final DEF 0882e5fae75b14eb, netlist bcf3b92d8ebc9c59 (build/flow/results/sky130hd/valga_acq/metal)
   PASS release 2.1 (make fast-signoff, signoff/valga_acq_fast.toml): SIGNOFF PASS valga_acq_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults; own scripts 11 of 11
       final DEF f5ff1fd54e2a100e, netlist 3bc7a3c2f23fe9c5 (build/fast/work/flow/results/sky130hd/valga_acq/eco)
   FAIL release 3.2 (make compact-signoff, signoff/valga_acq_compact.toml): SIGNOFF PASS valga_acq_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults; own scripts 10 of 11
       final DEF d738da4d9fc6d7bb, netlist 99105c64b7aea9ed (build/compact/work/flow/results/sky130hd/valga_acq/eco)
   2 of 3 releases signed off

``make signoff`` took 139 min 26 s and failed on release 3.2 alone. Releases
1.5 and 2.1 pass under the release bars, the figure record included (17 of
17 each), with their own scripts 12 of 12 and 11 of 11: they are **signed
off**. Release 3.2 passes the sign-off command under the release bars (30
checks, record 17 of 17), but its own scripts pass 10 of 11. The derivative's
spares check, a locked script, holds every spare's inputs on its cluster's
tie and its outputs open, and the mend uses two spares::

   FAIL ties.inputs: 3 spare inputs or ties wrong ['spare_52_nand2_1/A on net748, not spare_52_lo', 'spare_52_nand2_1/B on _01813_, not spare_52_lo', 'spare_52_inv_2/A on eco_status_net_1, not spare_52_lo']
   FAIL ties.outputs: 2 spare outputs connected ['spare_52_nand2_1/Y drives eco_status_net_1', 'spare_52_inv_2/Y drives eco_status_net_2']
   PASS reach.all_logic: 0 of 25666 logic cells farther than 150 um from every spare cluster

Release 3.2 is therefore **not signed off**, and signoff/pending holds the
row compact_spares. The grade's configuration has no such check, and release
1.5's counts the spares that the patch takes.

A first clean clone, of 594749c, stopped in release 2.1's layout step after
release 2.0's layout had been rebuilt::

   sha256sum: build/fast/src/constraints/valga_acq.func.sdc: No such file or directory
   make[1]: *** [fast/status.mk:68: build/fast/metal/stamps/layout.sum] Error 1

The metal stages read the mended copy's constraints, which only the finish
stage had waited for, and the working build already held the copy. 794b532
makes both derivatives' metal stages wait for their mended copy and for the
project build's run-time copies of the macro views, which the extraction
script reads; that run was stopped and this one started from a new clone.

To fit the session, release 3.2's layout (``make compact-signoff-layout``)
was started by hand in the clone while release 2.1 was being judged, 10 min
25 s, and had finished before ``make signoff`` reached that step, which then
found it up to date (27 s).

Checksums
---------

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF, netlist (sha256, first 16 digits)
     - Working build
   * - 1.5 (metal)
     - 0882e5fae75b14eb, bcf3b92d8ebc9c59
     - equal
   * - 2.1
     - f5ff1fd54e2a100e, 3bc7a3c2f23fe9c5
     - equal
   * - 3.2
     - d738da4d9fc6d7bb, 99105c64b7aea9ed
     - equal

The start layouts rebuilt in the clone are those of signoff-26: release
2.0's final DEF c45e36a12796e8eb and release 3.1's 1667cedb94ffa722.

Figures
-------

Sign-off's other figures of the three releases are those of the layouts they
start from (signoff-26) to the last digit printed, the wire length within
0.1%. Those that moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (1.4)
     - 2.1 (2.0)
     - 3.2 (3.1)
   * - setup, hold (ns)
     - +1.2328, +0.075776 (+1.2328, +0.075743)
     - +0.84127, +0.061222 (the same)
     - +1.5094, +0.059565
   * - scan shift setup at ss (ns)
     - +4.945 (+5.457)
     - +3.903
     - +5.676
   * - power (mW)
     - 92.527 (92.526)
     - 108.80 (108.80)
     - 91.945 (91.945)
   * - excepted endpoints
     - 2,254 (2,220)
     - 2,268 (2,234)
     - 2,254 (2,220)
   * - synthesized cells
     - 21,702
     - 24,416 (24,336)
     - 21,702
   * - mutants caught, of 30 and of 20 in control
     - 28, 16 (29, 17)
     - 27, 16
     - 28, 16

The [frozen] check of release 1.5 passed against release 1.3's layout with
no cell added, removed, resized or moved and only the three spare flops of
release 1.4 as new clock sinks.

Machine
-------

CI ran in another fresh clone of 594749c beside the first attempt and the
start of this run, and release 3.2's layout beside release 2.1's sign-off, so
the step times are those of a shared machine. The kit's DRC deck, which runs
on one core, took 1,911 s on release 2.1 with its density rules and 1,969 s
on release 1.5 without them.

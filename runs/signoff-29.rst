Sign-off of releases 1.5, 2.1 and 3.2 with the derivative's spares check taking the used spares
===============================================================================================

In signoff-28, release 3.2 passed the sign-off command under the release bars
but only 10 of its 11 own scripts: the derivative's spares check held every
spare cell on its cluster's ties with its outputs open, and the status mend
connects two spares (spare_52_nand2_1 and spare_52_inv_2), so ties.inputs (3
inputs off their tie) and ties.outputs (2 outputs connected) failed. The
locked check has since changed: compact/scripts/check_spares.py takes
``--used NAME`` for each spare that a metal change connected, which must
drive a load and take an input off its ties (item used.connected), and holds
every other spare to its ties as before. Commit 19ed229 copies the three
locked files unchanged, and 2810254 gives release 3.2's own checks the spares
named in the metal change's manifest (build/compact/metal/patch/metal_patch.json,
read by eco/spares_used.py). No RTL, constraint, layout script or other check
changed.

A fresh clone of commit 2810254, with build/ inside the clone, ran ``make
signoff SIGNOFF_FLAGS=--release``. It rebuilt releases 1.5, 2.1 and 3.2 from
the committed files, each at eight threads, and judged each with the sign-off
command under the release bars and with its own scripts.

.. code-block:: text

   release 2.1 layout done, exit 0, 494 s
   release 1.5 layout done, exit 0, 630 s
   release 2.1 signoff done, exit 0, 1716 s
   release 3.2 layout done, exit 0, 593 s
   release 1.5 signoff done, exit 0, 1730 s
   release 3.2 signoff done, exit 0, 963 s
   every release in 4903 s
   PASS release 1.5 (make signoff-metal, signoff/valga_acq_metal.toml): SIGNOFF PASS valga_acq_metal: 31 passed; not applicable: rebuilt, levels, faults; own scripts 12 of 12
       final DEF 0882e5fae75b14eb, netlist bcf3b92d8ebc9c59 (build/flow/results/sky130hd/valga_acq/metal)
   PASS release 2.1 (make fast-signoff, signoff/valga_acq_fast.toml): SIGNOFF PASS valga_acq_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults; own scripts 11 of 11
       final DEF f5ff1fd54e2a100e, netlist 3bc7a3c2f23fe9c5 (build/fast/work/flow/results/sky130hd/valga_acq/eco)
   PASS release 3.2 (make compact-signoff, signoff/valga_acq_compact.toml): SIGNOFF PASS valga_acq_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults; own scripts 11 of 11
       final DEF d738da4d9fc6d7bb, netlist 99105c64b7aea9ed (build/compact/work/flow/results/sky130hd/valga_acq/eco)
   3 of 3 releases signed off

``make signoff`` took 81 min 44 s and signed off all three releases: each
passes the sign-off command under the release bars, the figure record
included (17 of 17 each), and all its own scripts. The pending row
compact_spares is dropped, and signoff/pending is empty.

Release 3.2's spares check, with the two spares that the manifest names:

.. code-block:: text

   PASS clusters.count: 64 complete clusters of 10 cells, 64 expected, numbered 0 to 63, 0 stray spare cells []
   PASS clusters.placed: 0 spare cells unplaced []
   PASS ties.inputs: 0 spare inputs or ties wrong []
   PASS ties.outputs: 0 spare outputs connected []
   PASS scan.spare_flops: 64 spare flops off the scan chains, 0 problems []
   PASS used.connected: 2 spares listed as used by a metal change, 2 of them spare cells, 0 not connected []
   PASS fences.whole_clusters: 0 clusters split across fences []
   PASS fences.inside: 0 fenced spare cells outside their fence []
   PASS reach.all_logic: 0 of 25666 logic cells farther than 150 um from every spare cluster
   worst reach: 137.5 um from rebuffer1196 (sky130_fd_sc_hd__buf_2) at (1889.7, 760.2) to cluster 49
   9 passed, 0 failed

Before the run, on the working build's layout of release 3.2 (the same
final DEF), the check passed 9 of 9 with the two spares listed and still
failed ties.inputs and ties.outputs with none listed; on release 3.1's layout,
with none listed, it passed 8 of 8.

Checksums and figures
---------------------

Every final DEF and netlist equals signoff-28's (sha256, first 16 digits,
above), so the layouts are those that signoff-28 judged. The figures that
signoff-28 lists repeat to the last digit printed: setup +1.2328, +0.84127
and +1.5094 ns at ss; hold +0.075776, +0.061222 and +0.059565 ns at ff;
power 92.527, 108.80 and 91.945 mW; synthesized cells 21,702, 24,416 and
21,702; mutants caught 28 and 16, 27 and 16, 28 and 16 of 30 and 20, for
releases 1.5, 2.1 and 3.2.

Machine
-------

CI ran in another fresh clone of 2810254 at the start of this run and passed
35 of 35 in 14 min 9 s. Peak load was 17.7 on 15 cores and peak memory in use
19.5 GB, sampled every 30 s. The kit's DRC deck, which runs on one core,
took 1,228 s on release 1.5 without its density rules, and 1,233 s on
release 2.1 and 861 s on release 3.2 with them. signoff-28, whose steps
took longer, shared its machine with a first attempt, CI and a layout
started by hand.

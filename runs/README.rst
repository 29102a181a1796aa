Runs
====

Each row is a run that decided something. The record of each is beside
this table. signoff.csv holds the main figures of the last recorded whole
sign-off run and is written by that run (signoff run with --record).

Releases are named by commit. Four older records also name a release's tag
(signoff-05 v1.0, signoff-11 v1.2, signoff-19 v2.0, signoff-24 v3.1); a clone
of the repository carries no tags, so the commit that stands beside each tag
in the record (add2d84, e38f58d, 24d2592 and 454bd62) names the release.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `synth-01 <synth-01.rst>`_
     - synthesis
     - +0.007 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 299,371 um2 of cells, 21,602 cells
   * - `place-01 <place-01.rst>`_
     - global placement
     - +1.19 (ideal clocks)
     - 0
     - not timed
     - 0 (trial global route)
     - not routed
     - 46.06% of 4.40 mm2
   * - `route-01 <route-01.rst>`_ run 6
     - GDS
     - +1.463 (ss)
     - 0
     - +0.105 (ff)
     - 0
     - 0
     - 376,119 um2 of cells, 24,961 cells, 46.6%
   * - `signoff-01 <signoff-01.rst>`_
     - whole sign-off, OPEN
     - +1.463 (ss)
     - 0
     - +0.105 (ff)
     - 0
     - 0 (KLayout deck)
     - 376,119 um2 of cells
   * - `signoff-02 <signoff-02.rst>`_
     - whole sign-off after the prefix adders
     - +1.352 (ss)
     - 0
     - +0.108 (ff)
     - 0
     - 0 (KLayout deck)
     - 374,328 um2 of cells, 25,076 cells, 46.6%
   * - `sim-01 <sim-01.rst>`_
     - bench in the four-state simulator
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - RTL
   * - `clock-01 <clock-01.rst>`_
     - clock tree, quick sign-off
     - +1.258 (ss)
     - 0
     - +0.113 (ff)
     - 0
     - not run
     - 324 hold buffers
   * - `signoff-03 <signoff-03.rst>`_
     - whole sign-off, OPEN
     - +1.258 (ss)
     - 0
     - +0.113 (ff)
     - 0
     - 0 (KLayout deck)
     - 376,038 um2 of cells, 24,965 cells, 46.6%
   * - `route-02 <route-02.rst>`_
     - GDS, quick sign-off (slack, electrical, clocks, grid, IR)
     - +1.088 (ss)
     - 0
     - +0.084 (ff)
     - 0
     - 0 router violations (decks not run)
     - not recorded
   * - `eco-01 <eco-01.rst>`_
     - ECO stage on the routed block, quick sign-off
     - +1.088 (ss)
     - 0
     - +0.084 (ff)
     - 0
     - 0 router violations (decks not run)
     - nothing changed by the ECO
   * - `views-01 <views-01.rst>`_
     - hand-off views and their checks
     - not timed
     - not timed
     - not timed
     - 0 (trial top-level route to every pin)
     - 0 router violations in the trial top
     - SPEF equal to sign-off's at every corner
   * - `clock-02 <clock-02.rst>`_
     - scripted clock trunk against the builder's tree, quick sign-offs
     - +0.924 (ss, trunk on the route-02 layout)
     - 0
     - +0.079 (ff)
     - 0
     - 0 router violations (decks not run)
     - trunk kept as an option, builder's tree stands
   * - `signoff-04 <signoff-04.rst>`_
     - whole sign-off from a clean checkout, PASS
     - +1.088 (ss)
     - 0
     - +0.084 (ff)
     - 0
     - 0 (KLayout deck)
     - 383,630 um2 of cells, 25,918 cells, 46.8%
   * - `signoff-05 <signoff-05.rst>`_
     - release 1.0, whole sign-off with the release bars, PASS
     - +1.088 (ss)
     - 0
     - +0.084 (ff)
     - 0
     - 0 (KLayout deck)
     - 383,630 um2 of cells, 25,918 cells, 46.8%
   * - `clock-03 <clock-03.rst>`_
     - scripted clock tree of release 1.1, ECO, clock check and quick
       sign-off
     - +1.170 (ss)
     - 0
     - +0.091 (ff)
     - 0
     - 0 router violations (decks not run)
     - insertion 3.233 ns, skew 0.332 ns, clock power 15.76 mW
   * - `signoff-06 <signoff-06.rst>`_
     - whole sign-off of release 1.1 from a clean checkout, OPEN on clock
       power
     - +1.170 (ss)
     - 0
     - +0.091 (ff)
     - 0
     - 0 (KLayout deck)
     - 387,365 um2 of cells, 26,592 cells, 46.9%
   * - `views-02 <views-02.rst>`_
     - hand-off views of release 1.1 with scan-shift timing models
     - not timed
     - not timed
     - not timed
     - 0 (trial top-level route to every pin)
     - 0 router violations in the trial top
     - SPEF equal to signoff-06's at every corner
   * - `signoff-07 <signoff-07.rst>`_
     - release 1.1, whole sign-off with the release bars, FAIL on the open
       clock power item alone
     - +1.170 (ss)
     - 0
     - +0.091 (ff)
     - 0
     - 0 (KLayout deck)
     - 387,365 um2 of cells, 26,592 cells, 46.9%
   * - `signoff-08 <signoff-08.rst>`_
     - whole sign-off with the ECO's size trim, OPEN on clock power
     - +1.171 (ss)
     - 0
     - +0.093 (ff)
     - 0
     - 0 (KLayout deck)
     - 387,358 um2 of cells, 26,592 cells, 46.9%
   * - `signoff-09 <signoff-09.rst>`_
     - release 1.1, whole sign-off with the release bars, FAIL on the open
       clock power item alone
     - +1.171 (ss)
     - 0
     - +0.093 (ff)
     - 0
     - 0 (KLayout deck)
     - 387,358 um2 of cells, 26,592 cells, 46.9%
   * - `power-01 <power-01.rst>`_
     - power of signoff-08 by unit and register bank, with the banks'
       enable duty in the workload
     - not timed
     - not timed
     - not timed
     - not routed
     - not checked
     - slot ring 2,590 flops, 10.37 mW, loads in 0.174% of cycles
   * - `power-02 <power-02.rst>`_
     - power of signoff-10 against signoff-08 by unit and part of the clock
       tree, with each clock gate's open fraction in the workload
     - not timed
     - not timed
     - not timed
     - not routed
     - not checked
     - 92.39 mW (109.92 in 1.1), clock 11.14 mW (15.76)
   * - `clock-04 <clock-04.rst>`_
     - clock tree with gates on the register banks that hold, eight
       versions, the last kept
     - +1.233 (ss)
     - 0
     - +0.076 (ff)
     - 0
     - 0
     - skew 0.272 ns at ss (7.9%), 0.097 ns at ff (7.6%)
   * - `signoff-10 <signoff-10.rst>`_
     - release 1.2, whole sign-off from a clean checkout, PASS, figure
       record renewed
     - +1.233 (ss)
     - 0
     - +0.076 (ff)
     - 0
     - 0 (KLayout deck)
     - 384,516 um2 of cells, 26,183 cells, 46.8%
   * - `views-03 <views-03.rst>`_
     - hand-off views of release 1.2 on the signoff-10 layout
     - not timed
     - not timed
     - not timed
     - 0 (trial top-level route to every pin)
     - 0 router violations in the trial top
     - SPEF equal to signoff-10's at every corner
   * - `signoff-11 <signoff-11.rst>`_
     - release 1.2, whole sign-off with the release bars from a clean
       checkout, PASS
     - +1.233 (ss)
     - 0
     - +0.076 (ff)
     - 0
     - 0 (KLayout deck)
     - 384,516 um2 of cells, 26,183 cells, 46.8%
   * - `sim-02 <sim-02.rst>`_
     - release 1.3's abort cases on the patched RTL, its synthesis and the
       ECO netlist
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - coverage 99.7% of lines, mutants 29 of 30 and 17 of 20
   * - `eco-02 <eco-02.rst>`_
     - the abort ECO on the release 1.2 database, to GDS
     - +1.232 (ss)
     - 0
     - +0.076 (ff)
     - 0 near the FFT, 1 gcell edge on the die as at the start
     - 0 router violations
     - 204 cells added by the patch, 90 removed, 0 moved, 520 spares
   * - `signoff-12 <signoff-12.rst>`_
     - release 1.3, the ECO's configuration, whole sign-off from a clean
       checkout, PASS, figure record gained valga_acq_eco
     - +1.233 (ss)
     - 0
     - +0.076 (ff)
     - 0
     - 0 (KLayout deck)
     - 389,815 um2 of cells, 26,856 cells, 47.0%
   * - `views-04 <views-04.rst>`_
     - hand-off views of release 1.3 on the ECO layout
     - not timed
     - not timed
     - not timed
     - 0 (trial top-level route to every pin)
     - 0 router violations in the trial top
     - SPEF equal to signoff-12's at every corner
   * - `signoff-13 <signoff-13.rst>`_
     - release 1.3, the ECO's configuration, whole sign-off with the release
       bars from a clean checkout, PASS
     - +1.233 (ss)
     - 0
     - +0.076 (ff)
     - 0
     - 0 (KLayout deck)
     - 389,815 um2 of cells, 26,856 cells, 47.0%
   * - `sim-03 <sim-03.rst>`_
     - release 1.4's DROPPED cases on the copy's RTL and its synthesis, every
       1.3 case again, the long abort run
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - coverage 99.7% of lines, mutants 29 of 30 and 17 of 20
   * - `eco-03 <eco-03.rst>`_
     - the metal-only ECO on the release 1.3 database, to GDS
     - +1.232 (ss)
     - 0
     - +0.076 (ff)
     - 0 near the FFT, 1 gcell edge on the die as at the start
     - 0 router violations, no antenna
     - 25 spares used, 0 cells added, removed, resized or moved
   * - `views-05 <views-05.rst>`_
     - hand-off views of release 1.4 on the metal ECO layout
     - not timed
     - not timed
     - not timed
     - 0 (trial top-level route to every pin)
     - 0 router violations in the trial top
     - SPEF equal to sign-off's at every corner
   * - `signoff-14 <signoff-14.rst>`_
     - release 1.4, the metal configuration, whole sign-off from a clean
       checkout, PASS, figure record gained valga_acq_metal
     - +1.233 (ss)
     - 0
     - +0.076 (ff)
     - 0
     - 0 (KLayout deck)
     - 389,815 um2 of cells, 26,856 cells, 47.0%
   * - `signoff-15 <signoff-15.rst>`_
     - release 1.4, the metal configuration, whole sign-off with the release
       bars from a clean checkout, PASS
     - +1.233 (ss)
     - 0
     - +0.076 (ff)
     - 0
     - 0 (KLayout deck)
     - 389,815 um2 of cells, 26,856 cells, 47.0%
   * - `fast-01 <fast-01.rst>`_
     - release 2.0 trial, unchanged revision 3 RTL at 10.172 ns, global
       placement on release 1.2's floorplan
     - +0.455 (ideal clocks, after repair_design), -1.899 before it
     - 0
     - not timed
     - not routed
     - not routed
     - 22,088 cells synthesized, 47.0%
   * - `sim-04 <sim-04.rst>`_
     - release 2.0, locked bench at 10.172 ns on the unchanged and the grade's
       RTL, the grade's own bench, coverage and mutants for measurement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 24,343 cells synthesized
   * - `fast-02 <fast-02.rst>`_
     - release 2.0, first whole layout: grade RTL, new floorplan, spares,
       mended tree script, ECO stage; sign-off's checks with ``--only``
     - +0.875 (ss)
     - 0
     - +0.086 (ff)
     - 3 edges (global route)
     - 0 (KLayout deck)
     - 24,222 cells, 46.43% starting utilization; skew 0.506 ns missed
   * - `fast-03 <fast-03.rst>`_
     - release 2.0, the clock tree: delay cells at the early taps, trunk
       sizing within its wire, the ECO size trim measuring every sibling
     - +0.841 (ss)
     - 0
     - +0.061 (ff)
     - 1 edge (global route)
     - 0 (router)
     - skew 0.506 to 0.288 ns, insertion 3.430 to 3.654 ns
   * - `views-06 <views-06.rst>`_
     - release 2.0, hand-off views of the grade, compared with signoff-16 and
       with release 1.4's views
     - +0.862 (res_ready, ss)
     - 0
     - not timed
     - not routed
     - not run
     - all view checks pass
   * - `signoff-16 <signoff-16.rst>`_
     - release 2.0, the grade's configuration, whole sign-off with --record
       and the density rules, OPEN on the locked runs' pending rows
     - +0.841 (ss)
     - 0
     - +0.061 (ff)
     - 0
     - 0 (KLayout deck, density included)
     - 405,835 um2 of cells, 29,045 cells placed
   * - `signoff-17 <signoff-17.rst>`_
     - release 2.0, the grade's configuration under the release bars from a
       clean checkout, FAIL on the locked runs that cannot land their offsets
     - +0.841 (ss)
     - 0
     - +0.061 (ff)
     - 0
     - 0 (KLayout deck, density included)
     - layout equal to signoff-16's
   * - `sim-05 <sim-05.rst>`_
     - release 2.0, the bench's command placement: locked and corrected bench
       side by side on 1.4's RTL, the grade's runs at 10.172 and 10.0 ns,
       scratch copies that move a boundary
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 22 of 22 runs equal outside the sweeps in three builds; mutants and
       uncovered items the same row by row
   * - `signoff-18 <signoff-18.rst>`_
     - release 2.0 with the corrected bench, whole sign-off with --record,
       SIGNOFF PASS, own scripts 11 of 11
     - +0.841 (ss)
     - 0
     - +0.061 (ff)
     - 0
     - 0 (KLayout deck, density included)
     - layout equal to signoff-16's
   * - `signoff-19 <signoff-19.rst>`_
     - release 2.0 under the release bars from a clean checkout of 24d2592
       with ``make signoff``, SIGNOFF PASS, own scripts 11 of 11
     - +0.841 (ss)
     - 0
     - +0.061 (ff)
     - 0
     - 0 (KLayout deck, density included)
     - layout equal to signoff-18's
   * - `compact-01 <compact-01.rst>`_
     - release 3.0, trial of the compact derivative: synthesis, outline at
       457 rows, placement, tree and global route; grid sweep; tree
       structures
     - +0.223 (placed, ideal clocks)
     - 0
     - not timed
     - 965 to 2,874 edges over adjusted capacity by trial, none short of
       tracks in the kept floorplan
     - not routed
     - 64.98% of 3.092 mm2 with the spares; die 3.145 mm2
   * - `compact-02 <compact-02.rst>`_
     - release 3.0, whole layout to the ECO stage; channel between the rows
       widened to 100 um, hold margin and repair changes
     - +1.033 (ss, ECO record)
     - 0
     - +0.003 (ff, ECO record)
     - 973 edges over adjusted capacity, none short of tracks
     - 0
     - 396,313 um2 of cells, hold buffers 0.43%
   * - `compact-03 <compact-03.rst>`_
     - release 3.1, floorplan candidates A, B and C to global routing side by
       side, B's tree mended, B through the ECO stage
     - +1.42 (placed, read-add-write); +1.508 (ss, ECO record)
     - 0
     - +0.060 (ff, ECO record)
     - 8 tracks over adjusted capacity, none short of tracks
     - 0
     - 387,843 um2 of cells, hold buffers 0.00%
   * - `signoff-20 <signoff-20.rst>`_
     - release 3.0, first whole sign-off with --record, FAIL: electrical (2
       transition misses) and goals; own clock and spares checks fail
     - +1.033 (ss)
     - 0
     - +0.003 (ff)
     - 0
     - 0 (KLayout deck, density included)
     - 396,313 um2 of cells, 64.98%
   * - `signoff-21 <signoff-21.rst>`_
     - release 3.0, record run on the final layout, FAIL on the insertion,
       skew, power and clock power goals only (pending), own scripts 10 of
       11
     - +1.039 (ss)
     - 0
     - +0.050 (ff)
     - 0
     - 0 (KLayout deck, density included)
     - 396,982 um2 of cells, 64.98%
   * - `signoff-22 <signoff-22.rst>`_
     - release 3.0 under the release bars from a clean checkout of 3ada5f6,
       FAIL on the four pending goals and the figure record; figures equal
       signoff-21's
     - +1.039 (ss)
     - 0
     - +0.050 (ff)
     - 0
     - 0 (KLayout deck, density included)
     - 396,982 um2 of cells, 64.98%
   * - `signoff-23 <signoff-23.rst>`_
     - release 3.1, record run, SIGNOFF PASS, own scripts 11 of 11
     - +1.509 (ss)
     - 0
     - +0.060 (ff)
     - 0
     - 0 (KLayout deck, density included)
     - 387,843 um2 of cells, 64.98%
   * - `signoff-24 <signoff-24.rst>`_
     - release 3.1 under the release bars from a clean checkout of 454bd62,
       SIGNOFF PASS with the figure record, own scripts 11 of 11; DEF and
       netlist equal signoff-23's
     - +1.509 (ss)
     - 0
     - +0.060 (ff)
     - 0
     - 0 (KLayout deck, density included)
     - 387,843 um2 of cells, 64.98%
   * - `signoff-25 <signoff-25.rst>`_
     - releases 1.4, 2.0 and 3.1 under the release bars from clean
       checkouts of 14e512d and 58bc45a with the new make signoff, SIGNOFF
       PASS for each with the figure record in both, own scripts 12, 11 and
       11; DEFs and netlists equal the release commits' builds
     - +1.233, +0.841, +1.509 (ss)
     - 0
     - +0.076, +0.061, +0.060 (ff)
     - 0
     - 0 (KLayout deck, density included for 2.0 and 3.1, not run for 1.4)
     - 389,815, 405,835 and 387,843 um2 of cells
   * - `signoff-26 <signoff-26.rst>`_
     - releases 1.4, 2.0 and 3.1 under the release bars from a clean
       checkout of 53137a1, the derivative on the project's Makefile and the
       grade's patch cut to its RTL; SIGNOFF PASS for each with the figure
       record, own scripts 12, 11 and 11; checksums equal signoff-25's
     - +1.233, +0.841, +1.509 (ss)
     - 0
     - +0.076, +0.061, +0.060 (ff)
     - 0
     - 0 (KLayout deck, density included for 2.0 and 3.1, not run for 1.4)
     - 389,815, 405,835 and 387,843 um2 of cells
   * - `sim-06 <sim-06.rst>`_
     - the held status word in a core reset: the register file bench's
       monitor and sweep on revision 3 without and with the status mend
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 32 sweep errors unmended, 8 of 8 tests mended in both simulators
   * - `eco-04 <eco-04.rst>`_
     - release 1.5, release 1.4's change and the status mend as a metal-only
       change on release 1.3, through the ECO record
     - +1.232 (ss, ECO record)
     - 0
     - +0.076 (ff, ECO record)
     - 0
     - 0 (router)
     - 27 spares, no cell added, removed, resized or moved
   * - `fast-04 <fast-04.rst>`_
     - release 2.1: a new layout of the mended grade (FAIL on insertion and
       skew), then the mend as a metal-only change on release 2.0
     - +0.941 (new layout, ss); +0.841 (metal change, signoff-27)
     - 0
     - +0.110; +0.061 (ff)
     - 0
     - 0 (KLayout deck, density included)
     - 2 spares on release 2.0's layout
   * - `compact-04 <compact-04.rst>`_
     - release 3.2: a new layout of the mended derivative (FAIL on power and
       the fast skew share), then the mend as a metal-only change on
       release 3.1
     - +1.060 (new layout, ss); +1.508 (metal change, ECO record)
     - 0
     - +0.043; +0.060 (ff)
     - 0
     - 0 (KLayout deck, density included)
     - 2 spares on release 3.1's layout
   * - `signoff-27 <signoff-27.rst>`_
     - release 2.1's record run, SIGNOFF PASS, own scripts 11 of 11;
       the excepted endpoint counts of releases 1.5 and 3.2 recorded
     - +0.841 (ss)
     - 0
     - +0.061 (ff)
     - 0
     - 0 (KLayout deck, density included)
     - 405,835 um2 of cells
   * - `signoff-28 <signoff-28.rst>`_
     - releases 1.5, 2.1 and 3.2 under the release bars from a clean checkout
       of 794b532 with ``make signoff``; SIGNOFF PASS for each, own scripts 12, 11 and 10 of 11 (3.2's spares check fails on the two spares used); 1.5 and 2.1 signed off
     - +1.233, +0.841, +1.509 (ss)
     - 0
     - +0.076, +0.061, +0.060 (ff)
     - 0
     - 0 (KLayout deck, density included for 2.1 and 3.2, not run for 1.5)
     - 389,815, 405,835 and 387,843 um2 of cells
   * - `views-07 <views-07.rst>`_
     - releases 1.5, 2.1 and 3.2, hand-off views, compared with timing-only
       sign-off runs on the layouts of signoff-28
     - +1.482, +0.862, +2.561 (res_ready, ss)
     - 0
     - +0.498, +0.525, +0.533 (ports, ss)
     - not routed
     - not run
     - all view checks pass
   * - `signoff-29 <signoff-29.rst>`_
     - releases 1.5, 2.1 and 3.2 under the release bars from a clean checkout
       of 2810254 with ``make signoff``, the derivative's spares check taking
       the two spares of 3.2's metal change; SIGNOFF PASS for each, own scripts
       12, 11 and 11 of 11; all three signed off
     - +1.233, +0.841, +1.509 (ss)
     - 0
     - +0.076, +0.061, +0.060 (ff)
     - 0
     - 0 (KLayout deck, density included for 2.1 and 3.2, not run for 1.5)
     - 389,815, 405,835 and 387,843 um2 of cells

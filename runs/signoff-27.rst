Record runs of releases 1.5, 2.1 and 3.2
========================================

The status mend's metal changes (eco-04, fast-04, compact-04) keep their
start layouts' figures, but they add the mend's path from core_rst_n to the
held word's load, which scan mode reaches through the test bypass, so the
exception bound from the reset inputs covers more endpoints and the figure
record had to be renewed.

Release 2.1 ran whole with ``make fast-signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` in the working build, in 41 minutes, of which the
DRC deck with its density rules ran 2,357 s with a layout build beside it:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1342 s
   PASS  drc          3 of 3 items passed, 2357 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_cycles_per_hypothesis=8192 bench_cycles=2.0126e+05 synth_cells=24416 die_area_um2=4.4598e+06 core_area_um2=4.3949e+06 cell_area_um2=4.0584e+05 wire_length_um=1.3756e+06 power_mw=108.8 period_ns=10.172 setup_slack_ns=0.84127 hold_slack_ns=0.061222 timed_endpoints=41944 exceptions=15 excepted_endpoints=2268 max_delays_ns=10
   SIGNOFF PASS valga_acq_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts passed 11 of 11: the copy's 9, the clock gate bench
on the synthesized and final netlists (24 of 24 runs) and the grade's own
bench. The whole target took 59 min 22 s. Against release 2.0's record, setup,
hold, power (108.80 mW), clock power (13.91 mW), insertion (3.654 ns), skew
(0.288 ns) and clock-pin slew (135.5 ps) are unchanged. Synthesis counts 24,416
cells for the mended copy against 24,336, and 2,268 endpoints lie under an
exception against 2,234.

For releases 1.5 and 3.2 only that count moved, so only the check that
measures it ran with ``--record``: ``signoff run signoff/valga_acq_metal.toml
--only exceptions --record`` and the same for the derivative's configuration,
each in its own output folder, in 4 min 38 s and about 4 minutes. Both
counts rose from 2,220 to 2,254. Those two runs judge nothing else, and the
whole sign-off of both releases is the release run, signoff-28.

.. code-block:: text

   -valga_acq_metal,excepted_endpoints,2220
   +valga_acq_metal,excepted_endpoints,2254
   -valga_acq_compact,excepted_endpoints,2220
   +valga_acq_compact,excepted_endpoints,2254

The first whole sign-offs of new layouts of the mended grade and derivative,
which failed and were not kept, are in fast-04 and compact-04.

The bench's command placement at any clock ratio
================================================

The revision 3 bench as locked cannot land its PROGRESS and capture-end
sweeps at the grade's 1.966 core cycles per host cycle (sim-04). This record
covers the correction, fast/placement.patch, its comparison with the locked
bench on release 1.4's RTL, where the locked bench passes, the grade's runs
with it, and the scratch copies that move the boundaries the sweeps measure.

The correction
--------------

The host clock generator can stretch the low phase before the rising edge
that follows the next write's acknowledge, so that the write's command
crosses at a chosen core_clk edge. The edge is aimed a quarter of a core
period ahead of that core_clk edge, and the bench fails a placed edge within
1 ns of a core_clk edge or one that would need a low phase under 10 ns. The
PROGRESS sweep starts each abort 8 host periods ahead and aims it from the
search command's crossing. The capture-end sweep has the last word taken at a
chosen edge and aims the search 4 - lead cycles after it, so its quick leads
of 2 to 5 aim at 2, 1, 0 and -1. A line after each sweep's measuring line
prints the aim and the landed offset and fails where they differ::

   placed abort: aim 10913, landed 10913
   placed search: aim 0, landed 0

The first version of the patch tracked core_clk's edges with a process of
its own. It passed every run and a whole record sign-off of the grade
(SIGNOFF PASS, 29 checks), but in the four-state simulator 16 of the 22 runs
of 1.4's run list moved by a cycle or more against the locked bench, the
first at ``capture of 1,030 back-to-back words: 14 records match, last at
cycle 12635`` against 12634. The locked bench already lets its sample source
and its main thread act at the same core_clk edge, and the new process
changed the simulator's order between them. The guard now reads core_clk's
edges from its waveform and the capture-end sweep waits on core_clk in its
own thread, and every run that calls neither sweep keeps its transcript.

The guards were seen to fail on scratch copies of the bench: aiming the edge
0.5 ns ahead of the core_clk edge gives ``placed host edge at 2716172.7 ns
within 1.0 ns of a core_clk edge``, and a lead of half a host period gives
``placed host edge ... less than half a period after its low phase began``.
CI's comparison of the patched bench with the locked one
(fast/bench_compare.py) fails on each of 12 doctored patches in
fast/bench_compare_test.py, among them one that sets the achieved offset to
its aim, one that changes a measuring line, one that changes a message or a
bound, one that drops a random draw and one whose host clock generator writes
the crossing mark.

Locked and corrected bench on release 1.4
-----------------------------------------

``make fast-bench-compare`` runs the 22 runs of 1.4's run list (12 of the
design's bench and 10 of the clock gate bench) with both benches on 1.4's RTL
at 12.207 ns and compares the transcripts. Runs that call neither sweep must
be equal byte for byte, the four sweep runs equal up to the sweep and outside
it, with only the closing cycle count allowed to differ.

.. list-table::
   :header-rows: 1

   * - Build
     - Runs passing, locked / corrected
     - Transcripts
   * - four-state simulator
     - 22 / 22
     - 18 equal, 4 equal outside the sweeps
   * - Verilator, sign-off's options
     - 22 / 22
     - 18 equal, 4 equal outside the sweeps
   * - the RTL as Yosys reads it, in Verilator
     - 22 / 22
     - 18 equal, 4 equal outside the sweeps

Both benches find the same boundaries in every build: the first record 10,920
cycles after the search command, aborts taking effect up to 10,913, the last
hypothesis counted from 10,795, and commands crossing up to 0 cycles after the
last word of a capture dropped, from 1 taken. The corrected bench placed 4, 8,
12 and 18 commands in the four sweep runs, none off its aim. The Verilator
logs lose three lines of the simulator's own report (the $finish line, whose
line number moves with the patch, the report banner and the wall time); the
simulator's logs are compared whole.

``make fast-signoff-compare`` runs sign-off's mutant and coverage checks on
1.4's configuration and on a scratch copy of it that differs only in the
bench file, with the same draw:

.. list-table::
   :header-rows: 1

   * - Check
     - Locked bench
     - Corrected bench
   * - mutants, all modules (32 rows, 2 equivalent)
     - 29 caught
     - the same 29, row by row
   * - mutants, control logic (20 rows)
     - 17 caught
     - the same 17, row by row
   * - survivors
     - 22, 92, 101, 109
     - the same
   * - lines
     - 1,100 of 1,103
     - the same, the same three uncovered
   * - branches
     - 617 of 620
     - the same, the same three uncovered

The comparison script (fast/compare_signoff.py) also checks that the scratch
configuration differs from 1.4's only in the bench file and that both draws
are the same 52 rows. It failed, as it should, on doctored reports: a caught
mutant turned survivor, a changed draw, an extra uncovered line or branch,
and a missing list of uncovered items. The transcript comparison
(fast/compare_transcripts.py) failed on nine doctored logs, among them a
record cycle changed in a run without a sweep, a line changed before a sweep
and a BENCH FAIL put into a locked log. Both targets ran from commit bc886f9:
``make fast-bench-compare`` in 13 min 32 s and ``make fast-signoff-compare``
in 21 min 5 s, beside the grade's record sign-off.

Runs of the grade
-----------------

Every run of the grade's run list at 10.172 ns with the corrected bench:

.. list-table::
   :header-rows: 1

   * - Build
     - Result
   * - sign-off's bench check (Verilator)
     - 16 of 16 items pass (signoff-18)
   * - the RTL as Yosys reads it (the mutant check's unmutated runs)
     - every run passes unmutated; 27 of 30 and 17 of 20 mutants caught (signoff-18)
   * - sign-off's gatesim, synthesized and final netlists
     - 24 of 24 items pass, each run from several start states (signoff-18)
   * - the clock gate bench on both netlists in the four-state simulator
     - 24 of 24 (own check fast_netlists, signoff-18)
   * - four-state simulator on the RTL (``make fast-bench-sim``)
     - 23 of 24; ``test=random_reset seed=7`` fails, a known miss (below)

The abort, registers, dropped_end and dropped_progress runs at 10.0 ns, a
ratio of exactly 2, pass in the four-state simulator on the RTL, in
Verilator on the RTL, on the RTL as Yosys reads it, and (abort, registers and
dropped_progress) on the synthesized and final netlists, each placed command
on its aim (8, 4, 12 and 18 of them) and no guard firing. The Verilator runs
are signoff-18's own builds (bench, the mutant check's unmutated bench and
gatesim under build/signoff/valga_acq_fast) started again with
``+period_ns=10.0``.

Scratch copies
--------------

Each copy changes the RTL in one place (fast/scratch/NAME.patch) and is built
by ``make -f fast/scratch/scratch.mk scratch-run COPY=build/fast/src
PATCH=fast/scratch/NAME.patch`` (the grade) or ``COPY=build/dropped/src``
(1.4), then ``scratch-design`` with the same arguments for the design's
bench. The grade's own bench ran at 10.172 and 12.207 ns with seeds 1 and 2
in both simulators. The design's bench ran abort, registers, dropped_end and
dropped_progress at both periods in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Copy
     - RTL change
     - Grade's own bench, errors in each of 8 runs (grade / 1.4)
     - Corrected design bench, runs failing of 8 (grade / 1.4)
   * - abort_send_start
     - the send_start term removed from the abort decision
     - 34 / 34
     - 4 / 4 (abort, dropped_progress)
   * - decision_and_progress_late
     - the decision edge and the PROGRESS boundary a cycle later together
     - 5 / 5
     - 0 / 0
   * - progress_early
     - the PROGRESS boundary a cycle earlier
     - 3 / 3
     - 4 / 4 (abort, dropped_progress)
   * - progress_late
     - the PROGRESS boundary a cycle later
     - 3 / 3
     - 4 / 4 (abort, dropped_progress)
   * - capture_end_early
     - the capture's end, and its drop boundary, a cycle earlier
     - 1 / 1
     - 0 / 0
   * - capture_end_late
     - the capture's end a cycle later
     - 2 / 2
     - 0 / 0
   * - history_early
     - the first ring update after reset reads head_history_nonzero a cycle
       before its first load
     - 1 / -
     - 8 / -

history_early's one error on the grade's own bench is the history flag
assertion; the change also keeps the second best at hypothesis 0, which the
design's bench sees in its records.

Every copy fails the grade's own bench, in both simulators, at both periods,
on both RTLs. The copies that move the capture-end boundary, or the decision
edge and the PROGRESS boundary together, pass the corrected bench, as the
review expected, because its sweeps find their boundaries relative to each
other. The locked bench's failures on those copies are its own failures at
10.172 ns.

``test=random_reset seed=7`` fails in the four-state simulator at 10.172 ns
with the locked bench as with the corrected one (``res_data changed from
00b8000000000000 to 00bX000000xxxxxx``): a search after one of its resets
reads capture memory that was never written, which the specification leaves
undefined, and the bench holds the records in two-state form. It passes in
sign-off's two-state build and is listed as a known miss.

Not run
-------

The history flag assertion is left out of sign-off's builds (FUNCTIONAL), so
sign-off's mutant check cannot count it. The simulator was not run on the RTL
as Yosys reads it. The scan and reset tests' use of the host clock generator
was not examined beyond their unchanged transcripts.

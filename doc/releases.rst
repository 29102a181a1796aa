Valga-ACQ release notes
=======================

Valga-ACQ is one flat block on sky130hd with seven SRAM macros. Releases 1.0
to 1.5 are the 81.92 MHz block that the specification describes, each built
on the one before: release 1.2's layout is frozen, and releases 1.3 to 1.5
are ECOs on it. Release 2.0 is a second speed grade at 98.304 MHz and releases
3.0 and 3.1 a compact derivative of the 81.92 MHz part, each a new layout
built in a copy of the frozen design, and releases 2.1 and 3.2 are metal-only
changes on 2.0 and 3.1. Releases are named by commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What changed
   * - 1.0
     - add2d84
     - first release, signed off (signoff-05)
   * - 1.1
     - 763a3d9
     - core_clk tree by script: mean insertion 4.69 to 3.24 ns and skew
       0.42 to 0.30 ns at ss, setup +1.088 to +1.171 ns, clock power 14.40
       to 15.76 mW (over its 15.5 mW target), a third clock gate with its
       enable tied on for the free registers, a clock trim in the ECO stage,
       the own clock check, timing views of scan shift and the clock tree
       picture (signoff-08, clock-03)
   * - 1.2
     - e38f58d
     - clock gates on the register banks that hold: power 109.92 to
       92.39 mW and clock power 15.76 to 11.14 mW at typical, mean insertion
       3.24 to 3.44 ns, skew 0.30 to 0.27 ns, a two-corner tap trim, the
       power breakdown script, the scan models compared with sign-off by
       ``make views-signoff``, signed off (power-01, power-02, clock-04,
       signoff-10, signoff-11)
   * - 1.3
     - 31dba34
     - the abort command (revision 2) as an ECO on the 1.2 database: 204
       cells added, 90 removed, none moved, 520 spare cells; the patch, its
       generator and the ECO scripts in eco/; power 92.39 to 92.50 mW;
       signed off on the ECO's own configuration (sim-02, eco-02, views-04,
       signoff-12, signoff-13)
   * - 1.4
     - ee52a8a
     - the DROPPED status bit (revision 3) as a metal-only ECO on the 1.3
       database: 25 spares used, no cell added, removed, resized or moved,
       only mcon, metal and via layers changed; the spare-mapping generator
       and the GDS layer check in eco/; power 92.50 to 92.53 mW; signed off
       on its own configuration (sim-03, eco-03, views-05, signoff-14,
       signoff-15)
   * - 2.0
     - 24d2592
     - the 98.304 MHz grade, a new layout of revision 3: squarer, slot match,
       slot ring, twiddle pipelines and butterflies mended for 10.172 ns
       without a change of cycle timing, u_accum.u_ram at R0, the result
       registers fenced beside res_ready, the tree script mended and with
       delay cells at its early taps, 520 spares placed anew; judged by the
       revision 3 bench with its command placement corrected; signed off
       (fast-01 to fast-03, sim-04, sim-05, views-06, signoff-16 to signoff-19)
   * - 3.0
     - 3ada5f6
     - the compact derivative, a new layout of release 1.4 in a 2:1 outline
       at 65%: two macro rows of the plan, the peak detector fenced east of
       the north row for global placement, 640 spares within 150 um of every
       logic cell, the grid's north strip built from the regular straps and
       swept over the outline's band, bank gates beside the root; not signed
       off on four clock and power goals (compact-01, compact-02, signoff-20,
       signoff-21)
   * - 3.1
     - 454bd62
     - the compact derivative re-floorplanned: the middle row reversed with
       u_accum.u_ram at its west end, the flop stages and the register file
       fenced in the south band, no register in the north row's band, the
       tree's regions and the ECO stage's trim derived again, the trim
       judged on routed wires, buffers at the data inputs' pins; signed off
       (compact-03, signoff-23, signoff-24)
   * - 1.5, 2.1
     - 794b532
     - the held status word loads only outside a core reset, as metal-only
       changes on the spares of releases 1.3 (with release 1.4's change) and
       2.0: 27 and 2 spares, no cell added, removed, resized or moved;
       signed off (sim-06, eco-04, fast-04, signoff-27, signoff-28,
       views-07)
   * - 3.2
     - 2810254
     - the same mend on release 3.1's spares: 2 spares, no cell added,
       removed, resized or moved; the layout of 794b532, whose own spares
       check takes the spares that the metal change connected; signed off
       (sim-06, compact-04, signoff-27, signoff-29, views-07)

Every power and IR drop figure below rests on the SRAMs' typical-only views
and is an estimate, and so is the SRAMs' timing.

Releases 1.5, 2.1 and 3.2, the held status word in a core reset
---------------------------------------------------------------

Releases 1.5, 2.1 and 3.2 mend the status crossing of releases 1.4, 2.0 and
3.1 and change nothing else. In those releases, and in every earlier one, the
held status word reloads at every core_clk edge of a core reset, so a reset
that strikes between the host seeing a status request and its capture edge
can give the host a word that the core never had, which one STATUS read shows
with CORE_RESET 0 (runs/sim-06). The mended word loads only while the
synchronized core reset is released. The interface, the ID (revision 3), the
pins and the timing at the ports are those of the releases they replace.

Each is a metal-only change on the spares of its predecessor's layout (the
plan, Releases 1.5, 2.1 and 3.2):

.. list-table::
   :header-rows: 1

   * - Release
     - Replaces
     - Layout
     - Spares taken
     - Record
   * - 1.5
     - 1.4
     - release 1.3's, with release 1.4's change and the mend; only mcon,
       met1 to met4, via to via3 and fill differ from 1.3
     - 27 of 468 (1.4: 25)
     - eco-04
   * - 2.1
     - 2.0
     - release 2.0's, with the mend; only mcon, met1 to met3, via, via2 and
       fill differ from 2.0
     - 2 of 468
     - fast-04
   * - 3.2
     - 3.1
     - release 3.1's, with the mend; only mcon, met1 to met3, via, via2 and
       fill differ from 3.1
     - 2 of 576
     - compact-04

A new layout of the mended RTL was tried first for 2.1 and 3.2, and each
missed goals that its predecessor met: the grade's insertion and skew (3.871
and 0.382 ns), the derivative's power (93.149 mW) and its fast corner's skew
share. The metal changes keep every figure of the layouts they start from.

Releases 1.5 and 2.1 are commit 794b532 and release 3.2 is commit 2810254,
which judges the same layout with the derivative's own spares check holding
the two spares that the mend connects to a load, as the metal change's
manifest names them, and every other spare to its ties. All three are
**signed off**. The record runs are signoff-27, and the runs under the
release bars from a clean checkout signoff-28 (1.5 and 2.1) and signoff-29
(all three, 81 min 44 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (1.4)
     - 2.1 (2.0)
     - 3.2 (3.1)
   * - sign-off under the release bars
     - PASS, own scripts 12 of 12
     - PASS, own scripts 11 of 11
     - PASS, own scripts 11 of 11 (signoff-29)
   * - setup at ss (ns)
     - +1.233 (+1.233)
     - +0.841 (+0.841)
     - +1.509 (+1.509)
   * - scan shift setup at ss (ns)
     - +4.945 (+5.457)
     - +3.903
     - +5.676
   * - hold at ff (ns)
     - +0.076 (+0.076)
     - +0.061 (+0.061)
     - +0.060 (+0.060)
   * - insertion, skew at ss (ns)
     - 3.438, 0.277 (3.438, 0.277)
     - 3.654, 0.288 (3.654, 0.288)
     - 3.020, 0.242 (3.020, 0.242)
   * - clock-pin slew (ps)
     - 142.5 (142.5)
     - 135.5 (135.5)
     - 137.0 (137.0)
   * - power, clock power (mW)
     - 92.53, 11.17 (92.53, 11.17)
     - 108.80, 13.91 (108.80, 13.91)
     - 91.95, 9.88 (91.94, 9.88)
   * - static IR drop
     - 0.67% (0.67%)
     - 0.76% (0.76%)
     - 0.91% (0.91%)
   * - wire (m)
     - 1.283 (1.282)
     - 1.376 (1.375)
     - 1.420 (1.420)
   * - mutants caught, of 30 and of 20 in control
     - 28, 16 (29, 17)
     - 27, 16
     - 28, 16

Known misses and departures of releases 1.5, 2.1 and 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- In scan mode test_mode passes core_rst_n straight into the reset tree, so
  the pin now reaches the held word's load as data under the reset inputs'
  bound. The mend takes the reset at the tree's root, where that path keeps
  over 1.2 ns on release 1.5 and 2.5 ns on release 2.1, but the NAND's input
  on the root slows the root's other reset paths a little (81 ps on the
  grade's worst, fast-04). On release 1.5 the scan shift mode's setup slack
  at ss is +4.945 ns against release 1.4's +5.457 ns for that reason.
- The mutant check draws its mutants from the RTL, which the mend changed,
  so its counts are not those of the releases replaced (release 1.5: 28 of
  30 and 16 of 20 against 29 and 17). No survivor lies in the mended line.
- That the AND falls before the handshake flops can raise the load when the
  reset strikes rests on taking the reset at the root of the tree that
  clears them. It was not timed, and no simulation with delays places a
  reset inside the capture window.
- The releases keep release 1.4's, 2.0's and 3.1's misses: the SRAM address
  slew, the plan's 36,000 cells, the mutant survivors, random_reset seed 7
  on the grade in the four-state simulator, the derivative's 640 spares, and
  the DRC density rules not run for release 1.5, whose locked configuration
  leaves them off as for 1.4.

Building releases 1.5, 2.1 and 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-metal`` builds release 1.5 as release 1.4 was built, with the
status patches in build/dropped/src and two steps in the patch stage: the
generator on release 1.4's own copy (build/dropped/base), then
eco/status_metal.py. ``make fast-signoff`` builds release 2.0's copy in
build/fast_base and its layout (``make fast-base-layout``), synthesizes the
mended copy in build/fast (``make fast-release-synth``), and makes the metal
change (``make fast-metal-patch``, ``fast-metal-layout`` and
``fast-metal-eco``), whose final results lie under the mended copy's ECO
variant, where sign-off reads them. ``make compact-signoff`` does the same for
release 3.1 with the targets ``compact-base-layout`` to ``compact-metal-eco``.
The copies' own layout targets (``make fast-place``, ``fast-eco`` and the like)
still lay out the mended copy anew, as CI does to global placement, and are
not the releases' layouts. ``make fast-views``, ``fast-picture`` and their
compact counterparts build from the metal change's results. The hand-off
views of all three releases pass their checks, equal sign-off's
parasitics and lie within 32 ps of its scan timing (views-07).

``make status-unmended`` runs the register file bench on revision 3 without
the mend and passes only if the new sweep fails there.

Release 3.1, the compact derivative re-floorplanned
---------------------------------------------------

Release 3.1 is the compact derivative: release 1.4's function (revision 3, the
same RTL byte for byte), clocks, pins, pin order and port budgets in a 2:1
outline sized from 65% starting utilization, 2,507.84 by 1,253.92 um
(3.145 mm2, 64.98% counted as before) in place of 2,986.56 by 1,493.28 um
(4.46 mm2). The derivative's outline is a target of its own, set in
signoff/valga_acq_compact.limits.toml, while releases 1.0 to 2.0 keep the
specification's 46% outline.

The derivative is built in a copy of the frozen design (``make compact-*``).
The copy takes both ECO patches and then the derivative's own flow settings,
layout scripts and check scripts in place of the frozen files. At commit
454bd62 these stood as one patch, compact/layout.patch, with a whole Makefile
of the copy's own. They now stand as complete files in compact/flow/ and
compact/scripts/, and the ECO stage's changes to the project's rules stand
in compact/derivative.mk, a short make file that the project's Makefile reads
in the copy, so the copy runs the project's Makefile. The copy made from the
files equalled the one made from the patch, file for file, and the copy
without the whole Makefile builds the same final DEF and netlist
(signoff-26). Nothing of the derivative replaces a file in rtl/, tb/, model/ or
constraints/.

Release 3.1 is **signed off**: SIGNOFF PASS with the copy's own scripts 11 of
11 in the record run (signoff-23), and under the release bars from a clean
checkout of 454bd62 (signoff-24). A second clean clone, of 6c3a67b on another
machine, gave the same result and figures, and its build was not compared
byte for byte with signoff-23's (signoff-24). ``make signoff`` judged it
again from the derivative's own files beside releases 1.4 and 2.0
(signoff-25), with the same figures, and its final DEF and netlist are byte
for byte those of a build of 454bd62. Since 454bd62 the
derivative's files have changed in the comments of the tree script and an
unused proc of the floorplan script, with no change of behaviour, in the form
in which they stand, and in the copy's Makefile, which follows the root
Makefile's new sign-off targets.

Release 3.1 keeps release 3.0's outline, pins, supply straps and sign-off
configuration, and changes the floorplan (compact-03):

- The middle row is reversed: u_accum.u_ram at its west end above the clock
  and result pins, then u_delay128, u_delay256 and u_delay512, all reading
  into the south band. Three floorplans were compared at global routing and
  this one, B, drew the least wire and power and the earliest clock.
- The FFT's flop stages 5 to 11 and the register file are fenced in the
  south band for global placement, each sized for its cells. No register
  stands in the north row's band.
- The tree puts each SRAM clock pin with its nearest region and keeps small
  regions within the region span. The ECO stage's trim is judged on routed,
  re-extracted wires and never takes hold under 30 ps, and the data inputs
  get a buffer at their pins.

Against release 3.0, core_clk's insertion fell from 4.026 to 3.020 ns and its
skew from 0.405 to 0.242 ns, power from 94.24 to 91.94 mW, clock power from
11.47 to 9.88 mW, and the wire from 1.675 to 1.420 m (release 1.4: 1.282 m).

The derivative's layout (signoff-23) and its core_clk tree, with the FFT's
gate (G6) and its eleven taps and the slot ring's bank gate (G3) beside the
root:

.. image:: ../runs/compact_layout.png
   :width: 600

.. image:: ../runs/compact_clock_tree.png
   :width: 600

Targets of release 3.1
~~~~~~~~~~~~~~~~~~~~~~

Figures come from the record run (signoff-23) unless another run is named,
with release 3.0's figure (signoff-21) where it differs.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Measured
     - Run
   * - die area, starting utilization
     - the 3.0 outline, 3.145 mm2; 64.98% counted as before
     - 3.145 mm2; 64.98% with the spares (64.83% on the floorplan)
     - signoff-23, own check
   * - throughput
     - at most 8,192 cycles per hypothesis
     - 8,192
     - signoff-23
   * - setup ss, functional and scan
     - met at 12.207 ns and at 50 ns
     - +1.509 ns, +5.885 ns (3.0: +1.039, +5.543 ns)
     - signoff-23
   * - hold ff and ss, hold buffers
     - met; at most 1% of standard-cell area
     - +0.060 ns (ff), +0.409 ns (ss); 0.00% (3.0: 0.43%)
     - signoff-23, own check
   * - port budgets, port registers
     - met, each port register beside its pin
     - met; core_clk port registers at ss within 0.053 ns of the mean on the
       sample bus and 0.117 ns on the result stream, data inputs buffered at
       their pins
     - signoff-23, signoff-25 (clocks)
   * - core_clk insertion, skew at ss
     - at most 3.7 ns, at most 0.35 ns
     - 3.020 ns, 0.242 ns (3.0: 4.026, 0.405 ns)
     - signoff-23
   * - fast-corner share, clock-pin slew
     - not above the slow corner's; under 150 ps
     - 7.5% against 8.0%; 137.0 ps
     - signoff-23, own clock check
   * - power, clock power, typical, workload
     - at most 92.53 mW and 11.17 mW
     - 91.94 mW, 9.88 mW (3.0: 94.24, 11.47 mW)
     - signoff-23
   * - static IR drop
     - under 3%
     - 0.91%
     - signoff-23
   * - wire length
     - recorded against 1.4's 1.282 m and 3.0's 1.675 m
     - 1.420 m
     - signoff-23
   * - spares
     - at least 520 in clusters of ten, as many clusters as the 150 um cover
       needs, inputs tied, outside the chains
     - 640 in 64 clusters, the cover needs 63; worst reach 137.5 um
     - compact-03, signoff-23 own check
   * - density by region, global-route overflow
     - at most 45% placed and 50% after repair; none
     - flop stages 43.2% and 45.0%; 8 tracks over the adjusted capacity, no
       edge short of tracks
     - compact-03
   * - grid over the outline's band
     - met5 spacing and the north strip served at every row count
     - 8 of 8 row counts (453 to 460)
     - compact-03
   * - function
     - every locked bench run at 12.207 ns on the derivative's netlist and
       final netlist; equivalence to revision 3
     - bench 16 of 16, gatesim 24 of 24, equiv and rtl pass
     - signoff-23
   * - coverage and mutants
     - 90% of lines and branches; 26 of 30, 14 of 20
     - 99.73% and 99.52%; 29 of 30 and 17 of 20
     - signoff-23
   * - DRC with the density rules, LVS, antennas, approved cells
     - clean
     - clean
     - signoff-23
   * - sign-off
     - SIGNOFF PASS under the release bars from a clean checkout
     - SIGNOFF PASS
     - signoff-23 (record), signoff-24 (release bars)

Known misses and departures of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The derivative carries 640 spares in 64 clusters, not 520 in 52. Its
  cover, planned 15 um inside the 150 um reach, needs 63 clusters on this
  floorplan (compact-03).
- The reach is the straight distance to a cluster's centre. A routed
  connection runs up to 1.4 times as far and may take the cluster's buf_2
  along.
- At global routing B met every bar of the candidate comparison but two. The
  fast corner's share of the register spread was 7.8% against the slow
  corner's 7.0%, which the ECO stage's trim brought to 7.5% against 8.0%, and
  8 tracks exceeded the router's adjusted capacity with real tracks free.
- Registers that global placement puts in the north row's band are moved
  into the channel by script (328 on 3.1).
- The channel between the macro rows stays 100 um, as in 3.0.

Building release 3.1
~~~~~~~~~~~~~~~~~~~~

This is how the targets build release 3.1 at its commit, 454bd62. At the head
the same targets build release 3.2 (Building releases 1.5, 2.1 and 3.2), and
``make compact-base-layout`` builds release 3.1's layout. ``make compact-signoff`` builds the derivative's copy from a clean checkout
to GDS with its ECO stage (about 10 minutes), then runs the sign-off command
on signoff/valga_acq_compact.toml and the copy's own scripts on its layout,
and fails if either fails (17 minutes in signoff-23). ``make compact-views``
builds the derivative's hand-off views and ``make compact-views-signoff``
compares them with a sign-off run's output.

Every step of the copy has a target with the prefix ``compact-``:
``compact-src``, ``compact-synth``, ``compact-place``, ``compact-cts``,
``compact-groute``, ``compact-route``, ``compact-final``, ``compact-eco``,
``compact-eq``, ``compact-early``, ``compact-floorplan-check``,
``compact-picture``, ``compact-clock-picture``, ``compact-views`` and
``compact-own-checks``. ``compact-endpoints`` reports the worst endpoints by
group, and ``compact-grid-sweep`` sweeps the power grid over the outline's
band (``GRID_PDN=flow/pdn.tcl`` runs release 1.4's grid script over it).
``make compact-changes`` prints each of the derivative's files against the
frozen file it replaces.

The floorplan candidates of release 3.1 are built in folders of their own
(``make compact-groute COMPACT_CANDIDATE=A COMPACT_DIR=build/compact_A``) and
measured against release 3.0 at global routing by ``make compare-candidate
COMPACT_DIR=build/compact_A``. Its reference is a build of 3.0 in
build/compact_30 with the activity of 3.0's sign-off run (compact/candidates.mk).
``make compare-density`` gives the density by region at any stage.

Release 3.0, the compact derivative's first layout
--------------------------------------------------

Release 3.0 (commit 3ada5f6) was the derivative's first layout, in the
outline that release 3.1 keeps. It passed every check but four goals,
insertion, skew, power and clock power (signoff-21), and went out **not
signed off**. It stays buildable from its commit, where ``make
compact-signoff`` rebuilds it, and a clean checkout of it rebuilt the same
figures (signoff-22).

Release 2.0, the 98.304 MHz grade
---------------------------------

Release 2.0 is the 98.304 MHz speed grade: core_clk at 10.172 ns, so a full
search takes 85.2 ms instead of 102.2 ms, with the same function (revision 3),
pins, outline, supply pins and port budgets as release 1.4, and a new layout.
It is built in a copy of the frozen design (``make fast-*``) with both ECO
patches, the bench's command placement (fast/placement.patch) and the
grade's patch (fast/grade.patch), which changes files under rtl/ and
design.json alone. The copy then takes the grade's flow settings, layout
scripts, constraints and floorplan check in place of the frozen files. These
stand as complete files in fast/flow/, fast/constraints/ and fast/scripts/.
Commit 24d2592, release 2.0, holds the patch whole, with these files' changes
in it as well, and the copy took them from it there. The patch has since been
cut to its sections under rtl/ and of design.json, and the copy builds the
same final DEF and netlist (signoff-26).

Release 2.0 is **signed off**. ``make fast-signoff`` judges it, with the
project's own scripts on its layout, and gives SIGNOFF PASS in the record run
(signoff-18) and from a clean checkout under the release bars (signoff-19).
``make signoff`` judged it again from the grade's own files (signoff-25),
with the same figures, and its final DEF and netlist are byte for byte those
of a build of 24d2592. The layout closes every target: setup +0.841 ns and hold +0.061 ns, core_clk
insertion 3.654 ns and skew 0.288 ns at ss, clock-pin slew 135.5 ps,
108.80 mW and 13.91 mW of clock power at typical, IR drop 0.76%, DRC (with
the kit's density rules) and LVS clean. Release 2.0 is commit 24d2592.
Since then the grade's patches and files have changed only in the form in
which they stand.

The grade's layout (fast-03):

.. image:: ../runs/fast-03.png
   :width: 600

The grade's core_clk tree over its floorplan, with the free branch in
magenta, the accumulator's in yellow and the FFT's in green. The slot ring's
four bank gates stand behind the accumulator's taps and the two configuration
copies behind the free branch's, as in release 1.2.

.. image:: ../runs/fast_clock_tree.png
   :width: 600

Which bench judges which release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.2, 1.3 and 1.4 stay signed off with the revision 3 bench as locked,
which is valid at their clock ratio of 1.64 core cycles per host cycle. The
grade is judged by the same bench with its command placement corrected.

As locked, the bench cannot land its PROGRESS and capture-end sweeps at the
grade's ratio of 1.966. Its abort run (seed 13), its registers run (seed 9)
and the gate bench's dropped_progress run (seed 43) fail at 10.172 ns on the
unchanged revision 3 RTL as well as on the grade's, and coverage and mutants
stop on them (sim-04, signoff-16, signoff-17). The correction places the host
clock edge of each sweep's command by stretching a low phase, so that it
crosses at its aim at any ratio, and changes nothing else.

The correction was run side by side with the locked bench on 1.4's RTL at
12.207 ns. Every run passes on both, transcripts are equal outside the sweeps
in the simulator, Verilator and the RTL as Yosys reads it, and mutants and
uncovered items are the same row by row (sim-05). The grade's own bench
(fast/tb/valga_fast_tb.sv) holds the absolute boundaries that the sweeps test
only relative to each other.

Known misses of the grade's benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``test=random_reset seed=7`` fails in the four-state simulator at
  10.172 ns (it passes in sign-off's two-state build). A search after one of
  its resets reads capture memory that was never written, which the
  specification leaves undefined, and the bench holds the records in
  two-state form.
- Six mutants survive sign-off's mutant check on the grade's RTL
  (signoff-18).
- The history flag assertion of the grade's own bench runs in the simulator
  only, since sign-off's mutant runs flatten the design. Because that bench's
  first search after a reset has one hypothesis, a change that only drops
  some of the flag's loads would pass it.
- The corrected sweeps, like the locked ones, find their boundaries relative
  to each other, so a moved capture-end boundary is caught by the grade's own
  bench alone (sim-05).

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Figures come from the record run unless another run is named.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - throughput
     - at most 8,192 cycles per hypothesis (85.2 ms per full search)
     - 8,192
     - signoff-18
   * - core_clk setup, ss, 5% OCV, 0.37 ns uncertainty
     - met at 10.172 ns; scan shift at 50 ns
     - +0.841 ns (func), +4.267 ns (scan, fast-02's layout)
     - signoff-18, fast-02
   * - hold ff and ss, hold buffers
     - met, at most 1% of standard-cell area
     - +0.061 ns (ff), 0.54%
     - signoff-18, own check
   * - port budgets
     - 4.9, 6.1 and 9.0 ns from the mean clock arrival
     - met; worst res_ready +0.862 ns at ss; port skew 0.108 ns
     - signoff-18, views-06
   * - core_clk insertion, skew, ff share, clock-pin slew
     - at most 3.7 ns and 0.35 ns, ff share not above ss, under 150 ps
     - 3.654 ns, 0.288 ns, 7.6% against 7.9%, 135.5 ps
     - signoff-18, fast-03, clock check
   * - power, clock power, typical, workload
     - at most 120.0 and 15.6 mW; energy per hypothesis against 1.4's 9.25 uJ
     - 108.80 mW, 13.91 mW; 9.07 uJ
     - signoff-18
   * - static IR drop
     - under 3%
     - 0.76%
     - signoff-18
   * - outline, pins, pin order, supply pins, met5
     - unchanged from 1.4
     - unchanged; floorplan check 102 of 102
     - signoff-18, fast-02
   * - starting utilization
     - counted as before, in the same outline
     - 46.43%
     - fast-02, own check
   * - spares
     - 520 in 52 clusters, inputs tied, outside the chains
     - 520 in 52 clusters, 8,323 of 8,323 flops in the chains
     - fast-02
   * - function
     - every run of the revision 3 bench with its command placement corrected,
       proven against the locked bench on 1.4, at 10.172 ns on the grade's
       RTL, its netlist and the final netlist
     - every run passes in sign-off's bench and gatesim checks, and the clock
       gate bench on both netlists in the simulator (24 of 24); the grade's
       own bench passes; random_reset seed 7 fails in the four-state
       simulator only (a known miss)
     - sim-05, signoff-18
   * - coverage and mutants
     - 90% of lines and branches; 26 of 30, 14 of 20
     - 99.75% and 99.54% (99.6% and 99.4% by the design's bench alone); 27
       of 30 and 17 of 20 (27 and 16 by the design's bench alone)
     - signoff-18
   * - DRC with the density rules, LVS, antennas
     - clean
     - clean
     - signoff-18
   * - sign-off
     - SIGNOFF PASS under the release bars from a clean checkout
     - SIGNOFF PASS, own scripts 11 of 11
     - signoff-18, signoff-19

Building release 2.0
~~~~~~~~~~~~~~~~~~~~

This is how the targets build release 2.0 at its commit, 24d2592. At the head
the same targets build release 2.1 (Building releases 1.5, 2.1 and 3.2), and
``make fast-base-layout`` builds release 2.0's layout. ``make fast-signoff`` builds the grade's copy from a clean checkout to GDS
with its ECO stage (about 15 minutes), then runs the sign-off command on
signoff/valga_acq_fast.toml, the copy's own scripts on its layout, the clock
gate bench on its netlists and the grade's own bench in the simulator, and
fails if any fails. It took 33 minutes on eight threads from a clean checkout
(signoff-19), 19 of them in the kit's DRC deck with its density rules.

The bench's correction is compared with the locked bench on release 1.4's RTL
by ``make fast-bench-compare`` (every run of 1.4's run list with both benches
in the simulator, Verilator and the RTL as Yosys reads it, about 14 minutes)
and ``make fast-signoff-compare`` (sign-off's mutant and coverage checks with
both benches, about 17 minutes). Scratch copies that move a boundary are
built and run by fast/scratch/scratch.mk (sim-05).

Every step of the copy has a target with the prefix ``fast-``: ``fast-src``,
``fast-synth``, ``fast-place``, ``fast-cts``, ``fast-groute``,
``fast-route``, ``fast-final``, ``fast-eco``, ``fast-eq``, ``fast-early``,
``fast-floorplan-check``, ``fast-picture``, ``fast-clock-picture``,
``fast-views``, ``fast-views-signoff`` and ``fast-unit``. Besides these,
``fast-endpoints`` reports the worst path to every endpoint under a bound, by
unit and register, at any stage, ``fast-bench-sim`` runs the design's and the
extra benches in the simulator at the grade's period, and there are
``fast-unit-peak``, ``fast-reset-unknowns`` and ``own-check-fast_netlists``.
``make fast-changes`` prints each of the grade's files against the frozen file
it replaces, then the grade's patch, and ``make fast-untouched`` holds the
patch to rtl/ and design.json.

Release 1.4, the DROPPED status bit
-----------------------------------

Release 1.4 adds STATUS bit 16 DROPPED (revision 3 of the interface, ID
0x5641_4303), which tells the host whether its last capture or search command
was taken or dropped. It went in as a metal-only ECO on release 1.3's
signed-off layout. Release 1.3 stays frozen and ``make`` still builds its
database, the change of revision 3 is a second patch (eco/dropped.patch)
applied after the first to a copy, and a committed generator maps the changed
logic onto 25 of the 520 spare cells. No cell was added, removed, resized or
moved, fill included, the clock tree is unchanged but for three new sinks,
and the GDS differs from release 1.3's only on the mcon, metal and via layers
(eco-03).

Release 1.4 is commit ee52a8a and is **signed off**. ``make signoff-metal``,
which judges the metal configuration (signoff/valga_acq_metal.toml) with the
project's own scripts on the ECO layout, gives SIGNOFF PASS in the record run
(signoff-14) and from a clean checkout under the release bars (signoff-15).
``make signoff`` judged it again beside releases 2.0 and 3.1 (signoff-25),
with the same figures, and its final DEF and netlist are byte for byte those
of a build of ee52a8a. Its figures below come from signoff-14 unless another
run is named.

Release 1.4's layout and its core_clk tree. In the tree the free branch is in
magenta, the accumulator's in yellow and the FFT's in green. G marks a gate
at the root, which the inset below the die enlarges, x a trunk stage and o a
tap. The register bank gates stand beside the taps that feed them, red and
marked B: the slot ring's four behind the accumulator's taps and the two
configuration copies behind the free branch's. The orange H1 stands for
host_clk's 27 inferred gates in the south-east, and each dashed box holds the
registers below a gate or group.

.. image:: ../runs/layout.png
   :width: 600

.. image:: ../runs/clock_tree.png
   :width: 600

The part of the die that the metal-only change spans (eco-03), with the
spare gates it took in yellow, its spare flops as magenta diamonds, the nets
routed again in cyan and the spare clusters as grey squares:

.. image:: ../runs/eco_metal.png
   :width: 600

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - throughput
     - at most 8,192 cycles per hypothesis
     - 8,192
     - signoff-14 (bench, test=workload)
   * - core_clk setup, ss 1.60 V 100 C, 5% OCV
     - 12.207 ns, 0.37 ns uncertainty; since 1.1: at least +1.088 ns
     - +1.233 ns (func), +5.457 ns (scan shift)
     - signoff-14
   * - host_clk setup, ss
     - 20 ns, 0.60 ns uncertainty
     - met (the worst slack of either clock is the one above)
     - signoff-14
   * - hold, both corners
     - 0.05 ns uncertainty
     - +0.076 ns (ff)
     - signoff-14
   * - port budgets
     - 4.9, 6.1 and 9.0 ns from the mean clock arrival
     - met; core_clk port registers at ss within 0.099 ns of the mean on the
       sample bus and 0.112 ns on the result stream
     - signoff-14, signoff-25 (clocks)
   * - transition, capacitance, fanout
     - Liberty and SDC limits
     - met; SRAM address pins listed
     - signoff-14
   * - power, typical, workload (1.2 to 1.4)
     - at most 100.0 mW; 1.3 within 1% of 1.2, 1.4 within 1% of 1.3
     - 92.53 mW (1.3: 92.50 mW, 1.2: 92.39 mW, 1.1: 109.92 mW; estimate:
       typical-only SRAM views)
     - signoff-14, signoff-12, signoff-10, power-02
   * - clock power, typical, workload (1.2 to 1.4)
     - at most 13.0 mW; 1.3 within 1% of 1.2, 1.4 within 1% of 1.3
     - 11.17 mW (1.3: 11.16 mW, 1.2: 11.14 mW, 1.1: 15.76 mW)
     - signoff-14, signoff-12, signoff-10
   * - sequential, combinational, macro power, typical
     - reported
     - 21.82, 9.99, 49.54 mW (1.2: 21.74, 9.97, 49.54 mW)
     - signoff-14, power-02
   * - each gate's open fraction in the workload
     - reported
     - slot ring 0.17%, core copies 0.0005%, register file 0.07 to 0.13%
     - power-02
   * - core_clk mean insertion, ss (since 1.1)
     - at most 3.7 ns
     - 3.438 ns (1.3: 3.438 ns, 1.2: 3.437 ns, 1.1: 3.240 ns)
     - signoff-14, clock check
   * - core_clk skew, ss (since 1.1)
     - at most 0.35 ns
     - 0.277 ns (1.3: 0.277 ns, 1.2: 0.272 ns, 1.1: 0.296 ns)
     - signoff-14, clock check
   * - core_clk skew, ff (since 1.1)
     - not a larger share of insertion than at ss
     - 0.094 ns, 7.5% (8.1% at ss)
     - signoff-14, eco-03, clock check
   * - clock-pin slew at typical
     - at most 150 ps
     - 142.5 ps (1.3: 142.3 ps, 1.2: 141.3 ps)
     - signoff-14
   * - static IR drop
     - under 3% per rail, SRAMs at 4 mW
     - 0.67% at 92.5 mW (estimate: typical-only SRAM views)
     - signoff-14
   * - hold buffers
     - at most 1% of standard-cell area (since 1.1; 8% before)
     - 0.76% (658 buffers)
     - signoff-14, eco-03
   * - approved cells
     - no cell outside the list
     - none outside
     - signoff-14
   * - routing layers
     - signals met1 to met4, met5 supply only
     - met
     - signoff-14
   * - starting utilization
     - 46%
     - 46.09% on the floorplan
     - signoff-14
   * - outline
     - 2:1, long side south, at most 4,459,771 um2
     - 2,986.56 x 1,493.28 um die, 4,459,770 um2
     - signoff-14
   * - pins
     - south edge only, fabric order
     - 197 pins in order
     - signoff-14
   * - DRC, LVS, antennas
     - clean
     - clean, without the DRC deck's density rules, which the run left out
     - signoff-14
   * - mutants caught by the benches
     - 26 of 30, 14 of 20 in control logic
     - 29 of 30, 17 of 20 (28 and 16 by the design's bench alone)
     - signoff-14, sim-03
   * - planned size
     - about 36,000 placed cells
     - 26,856 with 520 spares, not met
     - signoff-14
   * - function (1.4)
     - revision 3; every 1.3 test on the patched RTL, its netlist and the
       metal ECO netlist
     - all pass, DROPPED cases and the long abort run too
     - signoff-14, sim-03
   * - cells added, removed, resized, moved (1.4)
     - none
     - none, fill included
     - signoff-14 (frozen), eco-03
   * - frozen pins, order, outline, base layers, clock tree, met5 (1.4)
     - unchanged but the listed new sinks
     - unchanged but the three spare flops
     - signoff-14 (frozen)
   * - spares used and left (1.4)
     - counted, with the estimate before the run
     - 25 used (estimate 25, 5 of them buf_2 for reach), 443 left
     - eco-03
   * - GDS layers that differ from 1.3 (1.4)
     - contact-to-metal, metal and via only
     - mcon, met1 to met4, via to via3 and metal fill only
     - eco-03, own check metal_layers

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

This is how the targets build release 1.4 at its commit, ee52a8a. At the head
they build release 1.5 (Building releases 1.5, 2.1 and 3.2). ``make signoff-metal`` judges release 1.4 on signoff/valga_acq_metal.toml as
it was signed off. It builds release 1.2 to GDS with its ECO stage, runs the
abort ECO on the 1.2 database (``make abort-eco``), which rebuilds release
1.3's layout, maps the change of revision 3 onto the spares (``make
metal-patch``), and runs the metal-only ECO on the 1.3 database (``make
metal-eco``, with its record in build/dropped/layout). Then it runs the
sign-off command and the project's own scripts on the metal ECO layout, in
about 51 minutes.

The metal-only ECO's targets are ``dropped-src`` (the copy with both patches
in build/dropped/src), ``dropped-synth``, ``dropped-unit``, ``metal-patch``
(the patch onto the spares, its manifest and estimate in build/dropped/eco),
``metal-groute`` (connections and global routes, to be judged before the
detailed route), ``metal-layout``, ``metal-eco``, ``metal-final-eq``,
``metal-picture`` and ``own-checks-metal``.

Release 1.3, the abort command
------------------------------

Release 1.3 (commit 31dba34), the abort command as an ECO on release 1.2's
routed database, is **signed off** (signoff-12, signoff-13). ``make
signoff-abort`` judges it on signoff/valga_acq_eco.toml as it was signed off.
Its changes stand in eco/abort.patch.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - abort latency
     - gates closed, core idle and BUSY 0 within 2 us of the acknowledge
     - BUSY 0 within 0.8 us at most
     - sim-02
   * - function
     - revision 2; every 1.2 test on the patched RTL and both netlists
     - all pass, abort cases too
     - signoff-12, sim-02
   * - cells added by the patch, spares apart
     - at most 1,000, estimate before the run
     - 204, estimate 204
     - eco-02
   * - start cells moved
     - none
     - none (90 removed, listed)
     - signoff-12 (frozen)
   * - frozen pins, order, outline, placement, clock tree, met5
     - unchanged but the listed exceptions
     - unchanged but 90 removed cells and 69 new sinks
     - signoff-12 (frozen)
   * - spare cells
     - about 2% of placed cells
     - 520 in 52 clusters
     - eco-02

The ECO's targets are ``abort-src`` (the patched copy in build/abort/src),
``abort-synth``, ``abort-patch`` (the netlist patch and its manifest in
build/abort/eco), ``abort-groute`` (the ECO up to global routing, to be
judged before the detailed route), ``abort-layout``, ``abort-eco``,
``abort-final-eq`` and ``abort-picture``.

Releases 1.0 to 1.2
-------------------

Release 1.2 (commit e38f58d) is **signed off** (signoff-10, signoff-11), and
``make signoff-frozen`` judges it on signoff/valga_acq.toml as it was signed
off. Its RTL is frozen. One change followed the first freeze, for the
review's R8, and is recorded in signoff-02. The outline is fixed from RTL
freeze on: die 2,986.56 by 1,493.28 um (4,459,770 um2) and core 2,964.70 by
1,482.40 um (4,394,871 um2).

Release 1.1 (commit 763a3d9) is **not signed off**: its clock tree took
15.76 mW against its 15.5 mW target (signoff-09). Release 1.0, commit
add2d84, is **signed off** (signoff-05).

``make`` builds release 1.2. Its steps have the targets ``synth``,
``floorplan``, ``place``, ``cts``, ``groute``, ``route``, ``final`` (GDS),
``eco`` (the ECO stage and its record in build/flow/eco), ``picture``,
``clock-picture`` (the core_clk tree over the floorplan), ``own-check-clock``
(the clock check alone), ``eq``, ``early``, ``sim`` (the bench in the
four-state simulator), ``sim-gates`` and ``views-signoff`` (the hand-off SPEF
and scan timing views against a sign-off run's output). ``CLOCK_TREE=builder``
builds the builder's own clock tree of release 1.0 instead of the scripted
one. build/ may be a link to a folder elsewhere, and every stage is redone
when the content of its inputs changes.

Known misses and departures of releases 1.0 to 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 104 switching SRAM address pins read up to 0.0460 ns at the slow corner
  (0.0451 ns in release 1.1, 0.0457 ns in release 1.0), above the 0.04 ns of
  the SRAMs' typical-only Liberty, which no approved cell meets. They are
  listed for sign-off as macro pins held to the block's 1.0 ns transition
  limit instead, with the reason in signoff/valga_acq.toml and the derivation
  in the plan (Timing budget). Their timing is extrapolated from the macros'
  tables and is an estimate, as is everything that rests on those
  typical-only views (SRAM paths, power and IR drop).
- The block places fewer cells than the 36,000 that the plan sized it for,
  because the FFT came out smaller than estimated and FFT_POINTS stays 2,048
  (synth-01).
- Mutants survive the benches: three in release 1.2 (bench-01, bench-02) and
  four on the patched RTL of releases 1.3 and 1.4, none of which shows at the
  ports within the specification (sim-02, sim-03).
- The DRC deck's density rules were not run for releases 1.0 to 1.5. Their
  configurations leave them off, and every sign-off record of those releases
  lists them as left out (signoff-04 to signoff-15, signoff-28, signoff-29).
  The grade's and the derivative's configurations run them.
- Up to releases 1.4, 2.0 and 3.1 the held status word reloads during a core
  reset, so the first STATUS read after a core reset strikes can return a
  word that the core never had, with CORE_RESET 0 (sim-06). Releases 1.5,
  2.1 and 3.2 mend it.

Files of each release
---------------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - rtl/
     - SystemVerilog, one module per file, top valga_acq
   * - model/
     - bit-exact reference model, signal synthesis, SRAM simulation models
   * - tb/
     - self-checking top-level testbench, unit benches under tb/unit/
   * - tests/cases/
     - generated test cases with their generator
   * - constraints/
     - SDC for the functional and scan shift modes
   * - flow/
     - floorplan, power grid, scan, clock tree, routing and ECO scripts and
       the flow settings
   * - eco/
     - the ECOs: release 1.3's patch of the frozen design (abort.patch), its
       netlist patch generator, ECO layout scripts and spares; release 1.4's
       second patch (dropped.patch), the generator that maps it onto the
       spares, the metal-only layout scripts and the GDS layer check; the
       status mend (status.patch), its register file test
       (status_test.patch), the script that maps it onto the spares
       (status_metal.py) and the reader of the spares that a metal change
       connected, from its manifest (spares_used.py); their make includes
   * - fast/
     - release 2.0: its patch as release 2.0 locked it (grade.patch), of
       which the copy applies the RTL and design description sections, the
       bench's command placement (placement.patch), its flow settings and
       layout scripts (fast/flow/: config.mk, clock_tree.tcl, eco.tcl,
       floorplan.tcl, scan_swap.tcl, spares.tcl), its constraints
       (fast/constraints/: valga_acq.func.sdc, valga_acq.scan.sdc), its
       floorplan check (fast/scripts/check_floorplan.py), its make includes,
       the endpoint report, the untouched check and the grade's own benches;
       release 2.1's metal-only change (status.mk)
   * - compact/
     - release 3.1: its flow settings and layout scripts (compact/flow/:
       config.mk, floorplan.tcl, pdn.tcl, clock_tree.tcl, eco.tcl, spares.tcl,
       scan_swap.tcl, scan_stitch.tcl, cell_padding.tcl, free_strips.tcl,
       release_fences.tcl), its check scripts (compact/scripts/:
       check_floorplan.py, check_spares.py, check_spares_test.py, checks.mk),
       its changes to the ECO stage's rules (compact/derivative.mk), its make
       include, the grid sweep, the floorplan candidates' reports and the
       cases of its untouched check; release 3.2's metal-only change
       (status.mk)
   * - scripts/
     - the project's own sign-off scripts and the test command
   * - signoff/
     - sign-off configurations of release 1.2, of the abort ECO (with its
       frozen table, generated), of the metal-only ECO, of the grade and of
       the derivative, the specification's limits, the derivative's own
       limits and the pending list
   * - tools/
     - everything that names the synthesis, layout, simulation and
       equivalence tools, with their versions

The grade's copy (build/fast/src) applies both ECO patches, the status
patches, the command placement and the grade's patch, and then takes the
files of fast/flow/, fast/constraints/ and fast/scripts/ in place of the
frozen ones. The derivative's copy (build/compact/src) applies both ECO
patches and the status patches, takes the files of compact/flow/ and
compact/scripts/ in place of the frozen ones, and adds compact/derivative.mk,
which the project's Makefile reads there. build/fast_base and
build/compact_base are the same copies without the status patches, in which
releases 2.0's and 3.1's layouts are built.

CI coverage and times
---------------------

CI runs ``make test`` from .ci/run. It covers the mended copies of the grade
and the derivative in full to global placement, release 1.5's copy by
sign-off's lock, design and bench checks, and the frozen releases 1.2 and 1.3
by their lock checks. Every file that the frozen releases' bench, coverage
and mutant checks read is locked, so those run under their own sign-off
targets, and so do release 1.5's coverage and mutant checks.

For the grade, ``make test`` checks that the grade's patch and its own files
touch no file under tb/ or model/, that the bench's command placement
(fast/placement.patch) touches tb/valga_acq_tb.sv alone and differs from the
locked bench only in the host clock generator and the two sweeps' start lines,
and that the grade's patch changes files under rtl/ and design.json alone,
each check with its own cases.
It makes the grade's copy (``make fast-src``) and runs sign-off's lock,
design, bench, coverage and mutant checks on the grade's configuration. It
then runs the grade's own bench in the simulator, where its history flag
assertion is compiled in, the copy's model self-check and unit benches, the
grade's peak detector unit bench (``make fast-unit-peak``), the grade's
synthesis, its layout to global placement with its checks, the equivalence
check of the placed netlist, sign-off's early run on the placed design and the
floorplan and scan check.

For the derivative it checks that nothing of the derivative replaces a file
under rtl/, tb/, model/ or constraints/, with cases that fail on a constraints
file and on the grade's files, and makes the derivative's copy (``make
compact-src``). It runs sign-off's lock and design checks on
signoff/valga_acq_compact.toml, the spares check's cases, spares taken by a
metal change included, and the cases of the reader that gives release 3.2's
spares check the spares named in the metal change's manifest, broken
manifests included. It synthesizes the copy, takes it to global placement
with its checks, proves the placed netlist equal to the RTL, and runs
sign-off's early run, the floorplan check and the grid sweep over the
outline's band.

For release 1.5 it makes the metal ECO's copy (``make dropped-src``), runs
sign-off's lock, design and bench checks on signoff/valga_acq_metal.toml,
runs the register file bench on revision 3 without the status mend (``make
status-unmended``), which passes only if the bench's new sweep fails there,
and runs the cases of the metal ECO's GDS layer comparison on a stream of the
kit's cells, since CI routes no layout. Then come the sign-off lock checks of
releases 1.2 and 1.3 and the cases of the release summary that ``make
signoff`` prints.

The times below are those that the README gave at each release. Up to
release 1.4 it did not name the clones, and from release 2.0 on each time was
measured in a fresh clone of the commit named.

.. list-table::
   :header-rows: 1

   * - Release
     - Clones of
     - Steps passing
     - Time
   * - 1.2
     - not named
     - not counted
     - about six minutes
   * - 1.3, the abort ECO's function checks added
     - not named
     - not counted
     - about eleven minutes
   * - 1.4, the metal configuration's function checks added
     - two clones, not named
     - not counted
     - 17 to 20 minutes
   * - 2.0 before its sign-off, the grade's checks and the frozen lock checks
     - b244c88, 9fe15a4
     - 15 of 15
     - 9 min 43 s and 10 min 15 s, while a sign-off run shared the machine
   * - 2.0
     - 24d2592, fe21a06
     - 19 of 19
     - 12 min 34 s while a sign-off run shared the machine, and 10 min 38 s
   * - 3.0, the derivative's checks added
     - 3ada5f6, 47a72da
     - 30 of 30
     - 12 min 27 s while the derivative's release run shared the machine,
       and 10 min 34 s while layout runs shared it
   * - 3.1
     - 3444af0 (twice)
     - 30 of 30
     - 13 min 12 s and 14 min 10 s, one after the other on an otherwise idle
       machine, each package step finding every package present
   * - the head whose ``make signoff`` judges 1.4, 2.0 and 3.1
     - 4bd200d (twice)
     - 34 of 34
     - 13 min 59 s and 13 min 20 s, one after the other on an otherwise idle
       machine
   * - the derivative on the project's Makefile, the grade's patch cut to its
       RTL (the grade's file check and its cases gone)
     - 5b1adae, d9f75d3
     - 32 of 32
     - 9 min 41 s and 9 min 45 s, one after the other on an otherwise idle
       machine
   * - 1.5, 2.1 and 3.2, release 1.5's copy with its lock, design and bench
       checks and the unmended register file bench added, release 1.4's lock
       check folded into them
     - 594749c
     - 34 of 34
     - 25 min 8 s, beside a run of ``make signoff`` in another clone
   * - 1.5, 2.1 and 3.2, documents and the views' comparison targets
     - 9fd844b, 9f46035
     - 34 of 34
     - 15 min 36 s beside layout builds, and 13 min 50 s on an otherwise idle
       machine
   * - 3.2 signed off, the reader of a metal change's spares added
     - 2810254
     - 35 of 35
     - 14 min 9 s, beside a run of ``make signoff`` in another clone

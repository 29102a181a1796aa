Valga-ACQ design review
=======================

This table keeps every fault found in the plan, each with a concrete case
that shows it, its severity, its fix and what covers it now. Rows R1 to R16
were found before design work began, rows P1 to P4 in a later reading of
the plan, rows C1 to C6 in the review of the plan's designed clock tree for
release 1.1, rows G1 to G4 in the review of the release 1.2 plan to gate
the registers that hold, and rows E1 to E6 in the review of the release 1.3
plan to add the abort as an ECO (E6 gathers its minor findings), rows M1
to M5 in the review of the release 1.4 plan to add DROPPED as a metal-only
ECO, rows S1 to S4 in the review of the release 2.0 plan for the 98.304
MHz grade, rows B1 to B5 in the review of the plan to correct the bench's
command placement for the grade, rows D1 to D5 in the review of the
release 3.0 plan for the compact derivative, and rows F1 to F5 in the review
of the derivative's new floorplan for release 3.1. Each fix is part of the plan or
of the interface specification.

The last column names the bench runs, the sign-off checks and the run
records that cover each row. Bench runs are named by their plusargs
(``test=``, ``cases=``, ``sink=``). The final bench has eleven runs:

- ``test=workload``
- ``test=cases cases=strong:image sink=ready``
- ``test=cases cases=overlap:bankedge sink=toggle``
- ``test=cases cases=wrap:second:noise sink=random``
- ``test=capture sink=follow``
- ``test=registers sink=random``
- ``test=reset_core``
- ``test=reset_host``
- ``test=reset_sweep``
- ``test=random_reset``, twice with different seeds

All eleven pass on the RTL in the sign-off bench check (bench-01,
signoff-04), and the sign-off gatesim check runs the bench on the synthesized
and the final netlist (signoff-04). Every run compares each record with the
reference model and checks the stream rules of the interface specification.
A second bench of the same top, the clock gate bench, binds a probe into both
clock gate cells and checks the gated clocks against core_clk and the search
window (bench-02). The whole sign-off run of release 1.0 from a clean
checkout gives PASS on every check (signoff-04). R7, the one row that had kept
the electrical check open, is closed by a listed exception with its reason.
On the designed clock tree of release 1.1 every check passes but the clock
power goal, which C4 covers (signoff-08). Release 1.2, with its bank gates,
passes every check and the project's own scripts (signoff-10). The patched
copy of release 1.3 adds a twelfth run, ``test=abort``, to the design's bench,
and five abort runs to the clock gate bench, which also run on the ECO
netlist (sim-02).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With res_ready registered at its pin and held high, record 0 is
       presented and taken in two successive cycles, 15 transfers for 14
       records. The same one-cycle lag let the capture take words 1,025 and
       1,026 over the snapshot's first words.
     - serious
     - res_ready drives the load enable of the 65 result registers directly
       (about 5.7 ns inside the budget). The capture stores exactly the 1,024
       words after its command and drops the rest (see P4).
     - every bench run, which fails unless exactly 14 records arrive and
       none changes or is withdrawn before it is taken, with the sink ready
       (``test=workload``, ``cases=strong:image``), toggling
       (``cases=overlap:bankedge``), random (``cases=wrap:second:noise``,
       ``test=registers``) and following (``test=capture``).
       ``test=capture`` offers 1,030 back-to-back words and checks word 0.
       res_ready has 1.99 ns of slack to the result registers at the slow
       corner in the sign-off slack check (signoff-03)
   * - R2
     - START0 = START1 = 100. Bin 100 must update two words in one cycle
       through one read and one write port. One update is lost, its word
       skips the clear, and slot 1 reports a sum from hypothesis h - 2.
     - serious
     - Each bin is updated once, in the word of the lowest-numbered slot
       whose window holds it, and every slot reads its bins through the same
       match.
     - ``test=cases cases=overlap:bankedge sink=toggle`` (equal starts,
       overlaps of 1 to 7 bins, windows across bin 2,047). The assertion
       that every word read for the peak detector was written in the
       current hypothesis is in the accumulator's unit testbench
       (tb/unit/valga_accum_tb.sv), which is not one of the sign-off bench
       runs
   * - R3
     - START0 = 2,047. The last update of hypothesis h - 1 is written two
       cycles after its read. A peak read one cycle later gets the
       three-segment sum, and a read in the write cycle gets undefined data.
     - serious
     - The peak detector starts reading bank h - 1 on the write stage's done
       flag, and port 1 never reads the word that port 0 writes in the same
       cycle.
     - ``test=cases cases=overlap:bankedge sink=toggle`` (power at bin
       2,047 in segment 3 only, START0 = 2,047, START1 = 2,044), and in
       every bench run the SRAM models' assertion that port 1 never reads
       the address that port 0 writes in the same cycle
   * - R4
     - The host writes START3 = 500, the core samples the held value at a
       core_clk edge, and host_rst_n falls 0.2 ns before that edge and clears
       the held data in the capture window. The core keeps a mixture such as
       0x0F4 and uses it in the next search. In the other direction the core
       is searching (held status 0x01FEF), the host has seen the status
       request, and core_rst_n falls before the host's capture edge. Every
       term of the status load is then true, the core loads the reset word
       at its next edge, and the host can capture a mixture that STATUS
       shows once with CORE_RESET 0.
     - serious
     - Held data carries no reset from its sender and is not loaded while
       its sender is in reset, so the receiving copy is always its old value
       or the value sent. The host loads its held command only on a write,
       which the host reset blocks, and the core's status load waits for the
       synchronized core reset to release (from releases 1.5, 2.1 and 3.2
       on). Only the request, acknowledge and echo flops are reset.
     - ``test=reset_sweep`` (a host reset, then a core reset, swept in
       4.3 ns steps across a command's transfer), both ``test=random_reset``
       runs, ``test=reset_core`` and ``test=reset_host`` (first access after
       each reset), the sign-off crossings check, which finds the held data
       qualified by the synchronized request (signoff-03), and the register
       file's unit bench, whose monitor fails a change of the held status
       while the host's capture is pending and whose sweep places a core
       reset in 0.5 ns steps across that window; make status-unmended sees
       it fail on the RTL without the mend (sim-06)
   * - R5
     - After stitching, scan_out[k] follows the last flop of chain k in
       functional mode, where no budget applies, so the unconstrained-endpoint
       checks fail.
     - serious
     - Each chain reaches its pin through an AND with scan_en, which the
       functional constraints hold at 0.
     - the sign-off constrained check in both modes (signoff-03), and every
       bench run, which fails if scan_out is not 0 while scan_en is low
   * - R6
     - I and Q come from samples half a period apart, so a satellite at
       fs/4 + 3.375 MHz leaves an image at fs/4 - 3.375 MHz only 2.4 dB down.
       With the channels centred on fs/4 the image lands in another channel's
       window at the same code phase and reports a satellite that is not
       there.
     - serious
     - The front end places 1,602 MHz at fs/4 + 140.625 kHz, modulo
       281.25 kHz, which puts every image 281 kHz from any channel. The model
       carries the same half-sample skew.
     - ``test=cases cases=strong:image sink=ready`` (image: one strong
       satellite on channel +6 alone, the mirrored slots at noise level)
   * - R7
     - The 0.04 ns slew limit on the SRAM address pins was to be excepted as
       unmeetable, but a clkinv_8 into 8.9 fF gives 0.030 ns rising and
       0.031 ns falling at the slow corner. That figure was read in the
       cells' 20-80% measure, while the macros' limit is 10-90%, so the row
       wrongly called the limit meetable.
     - serious, closed by a listed exception
     - A clkinv_8 at each switching address pin, driven by a buf_8 that
       keeps its input sharp, both placed at the pin ahead of repair. In the
       cells' measure the limit is 0.030 ns, which clkinv_8 misses into the
       6.9 fF pin alone. The 104 pins are listed for sign-off as macro pins
       that no cell can drive within their limit, and are held to the SDC's
       1.0 ns transition limit instead. Their timing is extrapolated from
       the macros' tables and counts as an estimate.
     - Three driver placements were tried: the inverter fed from the logic
       (0.202 ns), the buf_8 beside it (0.047 ns), and the buf_8 behind it
       with the inverter at the pin edge (0.0456 ns) (route-01). The last
       stands, and the pins read 0.0402 to 0.0455 ns at the slow corner
       (signoff-03). The derivation of the transition limit and the
       listing's reason are in the plan (Timing budget, SRAM address slew and
       Transition limit); the sign-off electrical check holds the pins to it
       (signoff-04).
   * - R8
     - A ripple carry costs about 0.85 ns a bit at the slow corner. The
       stage 11 butterfly loop as a ripple chain takes about 15.7 ns against
       12.207 ns, and the 11-bit window subtract misses too.
     - serious
     - Every carry chain over 8 bits in one stage is written in the RTL as a
       Sklansky prefix adder, counters included. The synthesis tool has no
       setting that forces the form and rebuilds an adder with slack to
       spare as a shorter ripple chain, so a few such chains remain in the
       netlist, each on a path that meets timing. The plan lists the loops
       that take no pipeline register with their slack.
     - the sign-off slack check, worst setup slack 1.258 ns in functional
       mode and 2.782 ns in scan mode at the slow corner (signoff-03). The
       plan's Timing budget gives each loop's routed slack, 1.37 to 2.39 ns
       for the stage 10 and 11 butterflies, the slot match and the peak
       compare, and 4.83 ns for the NCO (signoff-03), beside the placed
       figures of place-01. The worst path now runs through the
       accumulator's 11-bit squarer into u_accum.s3_re_square, and the
       carry-save tree of twiddle 1, the worst of signoff-02, keeps
       1.382 ns (signoff-03). The prefix adders came after RTL freeze, and
       the bench and mutant results did not change (bench-01, signoff-03)
   * - R9
     - Sizing the core from the cells before scan leaves the floorplan
       database at about 48% once the scan swap (6,700 flops at
       6.3 um\ :sup:`2`) and about 37,000 taps are counted.
     - minor
     - Utilization is counted as sign-off counts it, after scan swap and
       taps, which gave 4.40 mm\ :sup:`2` from the first synthesis.
     - the floorplan utilization check, 46.06% on the floorplan database
       (place-01, and again in signoff-02), and 46.6% after routing
       (signoff-03)
   * - R10
     - The middle row needs 2,937.74 um with its end channels. A core
       narrower than that cannot hold it.
     - minor
     - The floorplan script checks the inequality and moves u_accum.u_ram to
       the north row if it fails.
     - the floorplan script's inequality check and the floorplan check of
       the macro rows. The row needs 2,937.74 um of the 2,964.70 um core,
       so u_accum.u_ram stays in the middle row (place-01)
   * - R11
     - Flush in the north-west corner, the capture RAMs' port 0 controls
       (west edge) and tied port 1 pins (north and east) face the core
       boundary or the other RAM.
     - minor
     - The RAMs sit 60 um from the west edge and 60 um apart, with a routing
       gap north of them.
     - the floorplan check that every connected macro pin faces free
       space, the sign-off macros check, and the sign-off routing check with
       no open or short and no router violation (signoff-03)
   * - R12
     - One 512x32 wrapper that ties port 1 serves both the capture (port 0
       only) and the stage 2 delay, which reads on port 1.
     - minor
     - The wrapper exposes both ports, and the capture instances tie port 1
       off.
     - the sign-off gatesim check, which starts the netlists from random
       states and from all ones (signoff-03), and the four-state reset
       check, with no unknown port value after reset in the RTL or the
       routed netlist (signoff-02). The eleven bench
       runs also pass in the four-state simulator, where an X at the FFT
       output would reach the records, which all match (sim-01); no run
       looks at the FFT output itself
   * - R13
     - Best 24, second 24, phase 10 and an 11-bit bin make 69 bits, more than
       one 64-bit beat.
     - minor
     - Record n is slot n and carries the 3-bit window offset, 61 bits in
       one beat.
     - every bench run compares each record field with the model (bench-01,
       signoff-03)
   * - R14
     - A Doppler midway between bins or a quarter-chip phase error makes the
       second best equal to the best, so the ratio cannot tell a satellite
       from noise.
     - minor
     - The second best excludes hypotheses within two of the best, counted
       modulo 1,022.
     - ``test=cases cases=wrap:second:noise sink=random`` (second: slot 4
       half a bin and a quarter chip off, its second best at noise level)
   * - R15
     - The kit's SRAM simulation model prints every access (about 8 GB for
       a full search) and has no timescale.
     - minor
     - The project's own quiet models of the three macros, under the
       project's timescale.
     - every bench run uses the quiet models. The eleven runs take about
       8 s of simulation together in Verilator (bench-01) and 24 s in the
       four-state simulator, with 5 kB of logs in all (sim-01)
   * - R16
     - Each delay line's write data runs up to 1.1 mm round its macro, the
       sample bus about 1.3 mm to the capture RAMs, and the mirror puts part
       of the accumulator's read address on the north side. None had a
       budget.
     - minor
     - The plan budgets these paths beside the accumulator loop.
     - the routed slack at the slow corner in the plan's Long wires table:
       delay-line writes 10.53 ns or more, sample bus 10.38 ns, accumulator
       read address 8.81 ns and accumulator loop 1.76 ns, the paths at SRAM
       pins being estimates on the typical view (signoff-03). place-01
       gives the placed figures
   * - P1
     - Peaks of 80 at h = 100, 90 at 102 and 100 at 104. The second best is
       the 80, four away from 104, but a detector that keeps only a best and
       a second has dropped it. In a full search with 80 at 0, 90 at 1,019
       and 100 at 1,021, the 0 is one away from 1,021 and the 1,019 two away,
       so neither may count.
     - serious
     - Each slot also keeps the values of the first two and the previous two
       hypotheses and the maximum of all others, from which a new best
       rebuilds the second exactly.
     - ``test=cases cases=wrap:second:noise sink=random`` (second: slot 7
       with copies of rising power two apart, wrap: peaks on both sides of
       the wrap), and the peak detector's unit testbench
       (tb/unit/valga_peak_tb.sv), which runs both examples of this row
   * - P2
     - The order of the sixteen samples within a bus word and their coding
       were undefined, so the packer and the block could disagree.
     - serious
     - The specification fixes them: earliest sample in bits 1:0, sign and
       magnitude with 00 = +1, 01 = +3, 10 = -1, 11 = -3.
     - the reference model, the case generator and the testbench's own
       reference all use the coding of the interface specification, Sample
       bus, and every case's records are checked against the model.
       ``test=cases cases=strong:image sink=ready`` finds the strong
       satellite at its known phase and bin
   * - P3
     - The host's status copy was stale right after a start command, so a
       read could show an idle core, and it could stay busy after a core
       reset.
     - serious
     - BUSY is set at the command write and cleared through an echo toggle,
       and the core sends its status continuously.
     - ``test=registers`` (BUSY in the first read after a command),
       ``test=reset_core`` (STATUS idle again after a core reset alone),
       ``test=reset_sweep`` (no BUSY or CORE_RESET left after a host reset
       at any point of a command's transfer)
   * - P4
     - With smp_ready low outside a capture, the packer held its word, and
       every snapshot after the first began with that stale word.
     - serious
     - smp_ready is high whenever the core domain is out of reset, and words
       outside a capture are accepted and dropped.
     - ``test=capture sink=follow`` (words before, between and after
       captures, 1,030 back-to-back words, a command sent into a running
       stream, and each snapshot made of 1,024 consecutive words that start
       after its command)
   * - C1
     - The 3.5 ns insertion target came from the scripted trunk on the
       signoff-03 placement. On the signed-off layout the same script gave
       3.99 ns, 0.63 ns of skew, 15.40 mW and +0.924 ns of setup slack.
     - serious
     - The target is at most 3.7 ns, from a stage budget to the farthest
       sinks (root, gate, three clkinv_8 stages, tap, two builder levels) in
       the plan, with regions sized for two builder levels. The 1.0 placement
       was kept, because the budget fits it.
     - The clock check under ``make signoff`` (mean insertion at ss) and
       sign-off's clock_latency_ns goal: 3.24 ns (clock-03, signoff-08)
   * - C2
     - A free tap skips the sdlclkp_4, so the 687 free registers, the
       sample-bus port registers among them, would arrive about 0.38 ns early
       at ss, more than the skew target and most of the port-register band.
     - serious
     - A third sdlclkp_4 with its enable tied on heads the free branch,
       inserted by the clock script.
     - Per-branch arrivals at ss and ff in the clock check (clock-03) and
       sign-off's clocks and equiv checks (signoff-08)
   * - C3
     - Regions of 34 to about 3,000 registers get different numbers of
       builder levels, one level is 0.4 ns at ss, and trimming it with trunk
       wire pushes a clkinv_8 towards the 1.0 ns transition limit.
     - serious
     - Regions by band and gap of at most 800 sinks and 700 um, small ones
       joined to a neighbour, and each tap trimmed after the builder runs:
       a group's second stage moved for the coarse trim, each tap's third
       stage sized and moved within a stated wire range for each size.
     - The per-tap table of the clock check and sign-off's clock_skew_ns
       goal: 0.296 ns after the ECO stage's size trim (clock-03, signoff-08)
   * - C4
     - The scripted trunk measured 15.40 mW against 15.0 mW, and matched
       trunk lengths to near taps add about 7 mm of wire.
     - serious
     - A clock power budget by part of the tree in the plan, and a target of
       15.5 mW.
     - Sign-off's clock_power_mw goal on the workload run and the split by
       part of the tree (clock-03, signoff-08). The tree took 15.76 mW in
       release 1.1, over the target, and takes 11.14 mW in release 1.2
       against 13.0 mW (power-02, signoff-10)
   * - C5
     - Insertion and skew were not defined. The old clock report spans early
       to late arrival, and the 5% derates alone span 0.35 ns at 3.5 ns.
     - serious
     - Both are measured as sign-off measures them, midway arrivals at the
       register clock pins with SRAMs and gates left out, at ss in
       functional mode, with the SRAM pins on their own line and the 1.0
       figures measured again the same way.
     - The clock check, which reproduces sign-off's figures on the 1.0 layout
       and fails there on insertion (clock-03)
   * - C6
     - A setup target of +1.0 ns gave up 88 ps of 1.0's +1.088 ns, and a
       hold-buffer limit of 8% allowed 21 times 1.0's 391 buffers.
     - minor
     - Setup at least +1.088 ns as a sign-off goal, and hold buffers at most
       1% of the standard-cell area in the hold-buffer check and the ECO.
     - Sign-off's setup_slack_ns goal (+1.171 ns) and the hold-buffer check
       (0.57%), clock-03 and signoff-08
   * - G1
     - Gates written into the RTL break the unit benches: their file lists
       name only the 1.1 files, and the peak detector's bench connects only
       its 1.1 ports, so a gate instance or a test_mode port fails to
       elaborate or leaves the gate's test enable unknown.
     - serious
     - The RTL stays as in 1.1. Synthesis infers the register file's gates
       from the registers' own write enables, and the clock script puts the
       slot ring's and the core's configuration copies' gates on the
       registers' existing load-enable nets.
     - CI's unit benches and the bench on RTL and netlists, sign-off's equiv
       and rtl checks, and the synthesis equivalence run with its hints
       (signoff-10)
   * - G2
     - Gating all 432 register-file registers with the write strobe stops
       the request capture, synchronizers, acknowledge, read data and status,
       which clock every cycle, so the first access hangs.
     - serious
     - Only banks whose enable is off in most workload cycles are gated,
       chosen from the measured enable duty: the slot ring (0.17% of
       cycles), the core's two configuration copies and the register file's
       configuration and held-command copies (one load each in the
       workload). The port registers stay ungated.
     - The breakdown with each bank's duty (power-01) and the bench's
       register accesses on the netlists (signoff-10)
   * - G3
     - A registered strobe as the gate enable opens the gate one edge late,
       so every configuration write and held command is lost.
     - serious
     - Each gate's enable is the registers' own enable, unregistered, and
       the registers keep their enable as well.
     - The bench's configuration and search runs on the synthesized and
       final netlists, and sign-off's gating checks (signoff-10)
   * - G4
     - With the accumulator branch's taps cut by geometry alone, a tap drives
       ring and other registers together, and the ring gate's 0.3 to 0.38 ns
       lands inside one tap.
     - serious
     - The branch's sinks are split by gate before the regions are cut, so
       each bank gate heads regions of its own with a copy of the gate at
       each region's centre behind its own tap. The tap trim aligns a
       weighted mean of both corners' arrivals, because gated taps run early
       at ff against taps trimmed with wire.
     - Per-branch and per-tap arrivals at ss and ff in the clock check and
       sign-off's clocks check (clock-04, signoff-10)
   * - E1
     - A clear at the D pin alone is lost on a register that holds through
       its load enable: an abort between two sample words leaves the capture
       write address mid-way, the next capture ends after 724 words and sets
       SNAPSHOT over a mix. A clear on each of the slot ring's 2,590 flops
       would cost about 2,590 cells against the 1,000-cell target.
     - serious
     - A cleared register takes the abort through its enable too, and one
       behind a bank gate through the gate's enable. Registers that the next
       start reloads or overwrites take no clear, so six registers are
       cleared, none behind a bank gate; the capture address is reloaded by
       the next capture's first store. The search gates stay open until the
       clear is clocked in.
     - The bench's abort between two sample words followed by a full capture
       and search against the model (sim-02), on the patched RTL and the ECO
       netlist, and sign-off's equiv on the ECO netlist (signoff-12)
   * - E2
     - New clock sinks on the frozen tree have less margin than routing moved
       it in 1.2: the fast-corner share may rise by 3 ps of raw skew, and
       clock-pin slew has 8.7 ps in hand, while one more pin with 30 um of
       wire adds about 8 ps on a loaded leaf.
     - serious
     - Each new register's leaf is chosen by margin, shares and slew are
       measured before detailed routing and on the extracted draft, and the
       1.2 size-only trim is the fallback, its resized cells listed.
     - The own clock check on the ECO layout at ss and ff and sign-off's
       clocks and slew figures (eco-02, signoff-12)
   * - E3
     - An abort ignored because the first record was offered cannot meet a
       2 us latency when the sink holds res_ready low for 10 us.
     - serious
     - The latency applies to an abort that takes effect; after an ignored
       abort BUSY clears when the fourteenth record is accepted.
     - The bench's latency assertion on every abort that takes effect and
       the first-record sweep with a throttling sink (sim-02)
   * - E4
     - host_rst_n alone 5 ns after an abort's request has risen: the core's
       synchronizer may already hold the request and stop the search, while
       the reset table says a search runs to its end under host_rst_n alone.
     - serious
     - The reset table gains the case: an abort whose request has been raised
       may or may not take effect, and STATUS shows which.
     - The bench's host_rst_n-alone sweep through the abort's crossing, both
       outcomes seen with STATUS and records agreeing (sim-02)
   * - E5
     - The abort reaches the sequencer in the cycle that the peak detector
       raises res_valid for record 0, and a copy in the peak detector clears
       res_valid two edges later: res_valid falls without a transfer, or
       records 1 to 13 are cancelled after record 0 left.
     - serious
     - The peak detector decides on its own copy, taking the abort only if
       res_valid is low and is not being raised, and answers the sequencer
       through a register; the other units are cleared only on that answer.
     - The bench's aborts swept over the cycles either side of the first
       record with random res_ready, with its stream assertions (sim-02)
   * - E6
     - The minor rows of the same review: spares placed after the removal of
       loadless cells and exempt from it; displaced fill listed by pattern;
       "exactly as after a core reset" false for STATUS; a search of an
       aborted capture's snapshot; the gate bench's checks per gate kind and
       netlist; new flops join the nearest chain of their own clock; new
       crossing registers against the frozen constraints; the generator
       committed and run by make.
     - minor
     - Each is in the plan's release 1.3 section or the interface
       specification. The new crossing register (u_regs.hold_abort_q) is
       timed by the clock-to-clock bounds of 1.2, so the constraints stay.
     - eco-02, sim-02 and signoff-12


Release 1.4 metal-only ECO
--------------------------

The review of the plan to add DROPPED as a metal-only ECO on the 1.3 layout
found three serious and two minor faults, M1 to M5. They are covered by the
bench on the patched copies (sim-03), the metal ECO's record (eco-03), the
sign-off run of the metal configuration with ``--record`` (signoff-14) and the
run under release bars from a clean checkout (signoff-15).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A reset on every used spare flop breaks the held status word.
       status_hold_q has no reset, and equivalence compares each register's
       reset, so status_hold_q[16] with its RESET_B on core reset fails. A
       reset added to the RTL instead lets a core reset clear bit 16 while
       the host is capturing the word.
     - serious
     - RESET_B is connected to the domain's reset net only where the patched
       RTL's register has a reset, and stays on its cluster's tie otherwise.
     - Sign-off's equiv and rtl checks on the metal ECO netlist (signoff-14,
       signoff-15), and the bench's core reset cases with DROPPED set
       (sim-03)
   * - M2
     - A command written right after an ignored abort is dropped. The sink
       holds record 0 for 10 us, so the abort is ignored, u_seq releases the
       command hold about three edges after the request, and the next SEARCH
       reaches u_seq while it is still sending records.
     - serious
     - Revision 3 states that such a command is dropped and sets DROPPED.
       Once a run on the 1.3 copy confirms the behaviour, the integration
       notes list it as an erratum of revision 2. Holding the acknowledge
       until the last record would stall the register port while the sink
       holds res_ready low.
     - The bench's cases after an abort that takes effect (command taken)
       and after one that is ignored (command dropped, DROPPED set), on the
       1.3 and 1.4 copies (sim-03)
   * - M3
     - A new field can move the command echo in the held status word. The
       core reads the echo at status_hold_q[STATUS_WIDTH-2] and the host
       reads BUSY and the echo by index, so with DROPPED on top of a 17-bit
       word the core would compare ABORTED with its echo.
     - serious
     - Each field's position is one named constant that both sides use.
       DROPPED leaves the echo and ABORTED where they are.
     - Two commands in a row after each reset, and reads of every STATUS
       field (sim-03)
   * - M4
     - The 1.3 generator is locked, and mapping cones onto spares inside it
       would change a locked file.
     - minor
     - A separate 1.4 generator, eco/metal_patch.py, which imports 1.3's
       reader unchanged.
     - The lock check in CI, and the start's figures against signoff-12 in
       eco-03
   * - M5
     - An x1 spare cannot drive to a diagonal cluster. nor2_1 reaches 1.0 ns
       at about 34 fF at ss, and a21oi_1 and o21ai_1 have limits of 45 and
       48 fF. At 0.14 to 0.21 fF/um that is about 180 um of wire, while
       clusters stand about 130 um apart and a diagonal one 254 um away
       (46 fF).
     - minor
     - The generator bounds each connection by its driver's reach at ss, and
       a longer one takes a spare buf_2 on the way, counted in the estimate.
     - Sign-off's electrical items on the metal ECO layout (signoff-14,
       signoff-15), and the estimate against the result in eco-03

The review did not check the router's settings for a change restricted to
existing cells, nor how sign-off's base_layers item treats filler under
rerouted nets.


Release 2.0, the 98.304 MHz grade
---------------------------------

The review of the plan for the 98.304 MHz grade worked the recorded slacks
through the shorter period and found three serious faults and one minor,
S1 to S4. It did not check the twiddle pipelines' retiming, the scan chains'
order after the floorplan change, or the power and IR figures at the new
clock. The rows are covered by the trial (fast-01), the grade's function runs
(sim-04), its layouts (fast-02, fast-03), its views (views-06) and its
sign-off run (signoff-16).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The loops that cannot take a register miss at 10.172 ns, and an
       expected list built from placed figures left them out: the stage 10
       and 11 butterflies, the slot match and the slot ring's update read
       -0.19 to -0.67 ns from their routed slacks.
     - serious
     - The expected list comes from release 1.4's routed sign-off. Each loop
       gets a fix that keeps its latency: look-ahead for the slot match and
       the slot ring, the low half of the butterfly sum a cycle ahead in
       stages 6, 8 and 10, kept prefix trees in stages 5 to 11.
     - fast-01 (list by unit), the plan's table of slacks before and after,
       signoff-16 (setup +0.841 ns at ss)
   * - S2
     - res_ready misses its 6.1 ns budget by about 0.20 ns: its enable runs
       about 940 um to the result registers, and a register would make the
       source send record 0 twice.
     - serious
     - The 65 result registers stand in one fence beside the res_ready pin,
       and res_data runs to its pins inside its output slack; the plan and
       the integration notes say so.
     - The floorplan check (142 um), signoff-16 (res_ready to res_data
       +0.862 ns, the second worst path), views-06 (res_ready +0.862 ns,
       res_data at least +1.391 ns)
   * - S3
     - The accumulator RAM cannot turn both data edges to its logic, so the
       read-add-write loop went round the macro (-0.71 ns).
     - serious
     - u_accum.u_ram at R0, din0 facing the logic, so the 1 mm lies in the
       read path.
     - signoff-16 (power to din0 +0.841 ns, the worst path at ss)
   * - S4
     - CI would exceed its 20 minutes and not check the grade's layout.
     - minor
     - CI runs the grade's lock, design, bench, coverage and mutant checks,
       its flow to global placement, the equivalence run, the early
       sign-off and the floorplan check; the frozen releases keep their lock
       checks and run the rest under their own sign-off targets.
     - The CI log's steps and time in two fresh clones (README)

Release 2.0, the bench's command placement
------------------------------------------

The locked bench could not land its PROGRESS and capture-end sweeps at the
grade's clock ratio (sim-04), and the plan to correct its command placement
was reviewed in turn. The review worked the sweeps through both ratios and
found five serious faults, B1 to B5. It did not check the gate-level runs'
timing with a stretched host phase, nor the scan and reset tests' use of the
host clock generator. The rows are covered by the comparison on release 1.4's
RTL and the grade's runs (sim-05) and the grade's sign-off runs (signoff-18,
signoff-19).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A bench patch of the grade's own would change the judge in the change
       that needs it, with no check on it, while the documents said the
       locked bench judges the grade.
     - serious
     - The correction is one patch of tb/valga_acq_tb.sv alone, checked in CI,
       proven against the locked bench on 1.4's RTL at 12.207 ns before the
       grade relies on it. The README and the plan say which bench judges
       which release.
     - sim-05 (side-by-side runs), CI's one-file and comparison steps, seen to
       fail on doctored patches
   * - B2
     - Coverage and mutant bars on the grade's RTL cannot show that the
       corrected bench is not weaker: its mutant draw differs from 1.4's, so
       five lost catches would still pass.
     - serious
     - On 1.4's RTL, the same draw and seed for both benches, every caught
       mutant caught again row by row, uncovered items a subset, transcripts
       equal outside the sweeps, every random_range call kept in order.
     - sim-05 (``make fast-signoff-compare``, ``make fast-bench-compare``)
   * - B3
     - The locked sweeps test relative boundaries, so a copy that moves the
       capture-end boundary, or the decision edge and the PROGRESS boundary
       together, passes them.
     - serious
     - The grade's own bench holds the absolute boundaries and gains a
       capture-end case on both sides. Every scratch copy must fail the
       corrected bench or the grade's own bench.
     - sim-05 (scratch copies in fast/scratch at both periods)
   * - B4
     - A guard on the patch text that rejects removed checking calls lets
       through a patch that sets the achieved offset to its aim or changes a
       bound, a condition or a message.
     - serious
     - CI compares the patched bench with the locked one and allows changes
       only in the host clock generator, the sweeps' start lines and one
       placement check after each measuring line. The bench fails a placed
       command that misses its aim.
     - fast/bench_compare.py and its 13 cases, CI
   * - B5
     - At a ratio of exactly 2 a placed edge keeps its phase, and an aim at
       mid-cycle puts host edges on core_clk's falling edges, so results
       depend on event order.
     - serious
     - A placed edge falls a quarter of a core period from the nearest
       core_clk edge, and the bench fails a placement within 1 ns of either
       edge or one started too late to be stretched onto its aim.
     - sim-05 (10.0 ns runs in every build, the guard seen to fail)

Release 3.0, the compact derivative
-----------------------------------

The plan for the compact derivative, the same block in a 2:1 outline from
65% starting utilization, was reviewed before its layout began. The review
recomputed the outline, the rows, the pins, the IR drop, the clock reach and
the power goal, which held, and found five faults, three of them serious. It
did not check the scan chains' order on the new floorplan, the clock tree's
regions or the hold repair at the fast corner; the layout runs read them
(compact-01, compact-02).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With 457 rows the south band is about 0.60 mm2 and would hold most of
       the standard cells at 51 to 58%, above the placement density of 0.5,
       and the placer would push FFT and peak logic through the 60 um gaps.
     - serious
     - The peak detector and its slot ring move east of the north row, above
       u_accum.u_ram; the channel between the rows is sized from what it
       holds and the rest goes to the south band; density is budgeted band
       by band, the south band at most 50% with no overflow.
     - compact-01 and compact-02, as measured with the slot ring out of the
       band: south band 23.0%, channel 43.5%, peak region 54.1% after repair;
       no gcell edge with more wires than tracks; the channel was widened to
       100 um when its wires detoured. Release 3.1 fences the units by region
       instead (rows F4)
   * - D2
     - Spares only in the south band and the channel leave logic north-east
       of the middle row 477 um from the nearest cluster, three times an x1
       gate's 150 um reach.
     - serious
     - The register file stays under its pins; the spares cover every region
       with logic and the spares script and an own check hold every logic
       cell within 150 um of a cluster.
     - compact-01 (64 clusters, worst reach 145.3 um), own check spares on
       the final layout (signoff-20), its case with one region's clusters
       taken out (scripts/check_spares_test.py, CI)
   * - D3
     - The north strip's met5 pair was placed for release 1.4's height alone
       and at 453 to 456 rows meets a regular strap of the other net or
       leaves a gap under met5's spacing.
     - serious
     - The pair is placed from the regular straps in the strip, or only the
       missing net's strap is added, and the grid is built and checked at
       every row count of the band.
     - make compact-grid-sweep, 8 of 8 row counts, release 1.4's script
       failing at 453 to 457 rows (compact-01); DRC and LVS (signoff-20)
   * - D4
     - At the pin pitch the register port's pins lie under u_delay128 and
       u_accum.u_ram, and a register file north-east of the middle row would
       send about 300 signals round the row beside the accumulator's loop.
     - minor
     - The register file stays in the south band under its pins.
     - compact-01 and compact-02 (its cells at median x 1,922 um, under the
       pins from 1,302 to 2,228 um), floorplan check regions
   * - D5
     - The sample bus runs 1.1 to 1.9 mm, not 0.9 mm, and u_delay1024's write
       route through the north gap was left out of the wire budgets.
     - minor
     - Both are budgeted by name in the plan's table of long wires, and the
       north gap is sized from the wires it carries.
     - compact-01 (placed slack of each long wire by name), signoff-20

   * - F1
     - A spread of tap midpoints at global routing does not predict the
       register skew: release 3.0's taps lay 0.275 ns apart on global routes,
       while its trim and sign-off read 0.360 and 0.355 ns on extracted
       wires.
     - serious
     - The bar at global routing reads register arrivals as sign-off takes
       them: mean at most 3.6 ns, latest less earliest at most 0.30 ns, the
       fast corner's share not above the slow corner's.
     - compact-03 (candidate report, section 2; B at 3.217 ns mean and
       0.378 ns spread, a miss taken to the ECO stage's trim), the clock
       check on the final layout (signoff-23)
   * - F2
     - The ECO stage's trim was judged before the cells it resized lost their
       wires to the reroute, which moved release 3.0's skew from 0.275 to
       0.405 ns.
     - serious
     - After each trim the changed nets are routed, the layout extracted and
       measured again, until two passes agree within 20 ps or the stage
       fails; the check step and the clock check read the last pass within
       20 ps.
     - the ECO record's passes (3.0's layout: 0.274 judged, 0.407 measured,
       then 0.298 and 0.298 ns; 3.1: 0.290 judged, 0.294 measured in pass
       1), FLW-985 seen to fire at a bound of one pass, the clock check
       (signoff-23)
   * - F3
     - The trim never reads hold, while one size step on a third stage over
       200 um adds about 33 ps at ff and 3.0's ff hold stood at +0.003 to
       +0.050 ns.
     - serious
     - A trim step that takes any register's hold slack below 30 ps at ff or
       ss is refused, and a hold repair on data nets alone follows each trim.
     - the refusals seen with the floor raised to 0.15 ns on 3.0's layout
       (FLW-983), hold at both corners in signoff-23
   * - F4
     - The south band cannot hold the flop stages and the ring together near
       the pins: in B and C both fall at x up to 1,291 um, and the flop
       stages' delays and the peak detector fill 52% of that before any
       other logic.
     - serious
     - Density is budgeted by region along the data flow, each region's area
       and cells derived and printed before the run, at most 45% placed and
       50% after repair; the flop stages are fenced under u_delay128's read
       port, the register file under its pins, and the peak detector is
       left to wrap round u_accum.u_ram west of the result pins.
     - compact-03 (fences at 42% and 40%, flop stages 43.2% placed and
       45.1% after repair; C's peak detector did not fit at 42%)
   * - F5
     - Moving the ring saves almost no power: its bank gate opens in under
       0.2% of cycles, and the load that switches every cycle is the FFT and
       the free branch, with the rest at about 3.6 mW per metre of wire.
     - minor
     - The FFT's data path takes the shortest wire first, and candidates are
       ranked on the clock by ungated branch and on the FFT's data wire.
     - compact-03 (B: FFT data wire 1.23 mW against 3.0's 1.44, 1.964 m of
       global routes against 2.253 m, 90.73 mW scaled), power in signoff-23

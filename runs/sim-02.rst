Abort cases of release 1.3
==========================

The abort of revision 2 is checked at the ports by the design's bench, with
the model's records and a status scoreboard, and by the clock gate bench,
whose probe now binds to every sdlclkp_1, sdlclkp_2 and sdlclkp_4 cell. Both
come from eco/abort.patch. The design's bench keeps its eleven runs of
release 1.2 and gains one short abort run, because sign-off takes twelve. The
abort cases in full are five runs of the clock gate bench, which sign-off's
coverage and mutant checks run on the RTL, and which the own check
``abort_netlists`` (eco/bench.mk) runs on the patched synthesis's netlist and
on the ECO netlist.

Every abort that takes effect is held to the latency rule: each STATUS read
requested 2 us or more after the abort write's acknowledge must show BUSY
clear, and the probe fails a search gate that still pulses then. An abort may
be ignored only if the first record was offered within those 2 us, and then
all fourteen records must arrive and match the model. After a taken abort no
record may be offered. Every search after an abort is checked record for
record against the model, and a command written right after an abort must be
taken.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Cycles
   * - ``test=abort`` (design's bench)
     - a short form of the five below: idle aborts with and without CAPTURE
       or SEARCH, a capture aborted between sample words, an abort at the end
       of a capture with search, two aborts in a search, the first-record
       boundary found by halves, an ignored abort with a holding sink, host
       and core resets in the abort's crossing, commands right after aborts
     - 449,040
   * - ``test=abort_commands``
     - ID and STATUS bit 15; aborts to an idle core alone and with CAPTURE,
       SEARCH or both; ABORTED kept by a second abort and cleared by the next
       capture and by core reset; back-to-back aborts; 200 aborts of a waiting
       capture each followed at once by a command at a random host phase,
       which must be taken
     - 176,699
   * - ``test=abort_capture``
     - captures aborted after random word counts; an abort between two words
       at the packer's interval (E1), then a search of the memory as it is
       and a complete capture and search against the model; eight aborts
       against the last word of a capture with search
     - 350,811
   * - ``test=abort_search``
     - ten aborts while the pipeline fills, while the peak detector reads the
       sums, and early, in the middle and late in a hypothesis, with PROGRESS
       exact; each followed by a search against the model, with and without a
       new configuration
     - 409,956
   * - ``test=abort_records``
     - aborts swept over the first record with random res_ready, down to
       single cycles at random host phase (E5); all fourteen records or none,
       res_valid never falls without a transfer; an abort ignored while the
       sink holds record 0 for 10 us (E3)
     - 555,245
   * - ``test=abort_reset``
     - host reset alone every 4.3 ns through the abort's crossing until the
       abort always takes effect (E4: both outcomes seen, STATUS and records
       agree); core reset alone and both resets at forty points
     - 275,794

Outcomes seen on the patched RTL: the first-record boundary lies 10 to 13
cycles before the first record (an abort written earlier sends no record, a
later one all fourteen). Under the host reset sweep the search ran on to DONE
when the reset struck up to about 52 ns after the abort's request, and the
abort took effect after that. Commands written right after an abort were all
taken, their writes acknowledged 320 to 420 ns after the abort's. BUSY read 0
at most 800 ns after an abort's acknowledge, against 2 us.

The probe's checks by gate kind: every cell passes its clock only with the
latched enable, in phase with core_clk or host_clk, with its test enable at 0,
and pulses at least once. The two search gates pulse together and stay closed
through the capture part of a capture with search, after the fourteenth
record, at core reset and from 2 us after a taken abort's acknowledge. The
free gate passes every edge. Bank gates pulse only in a search or within 400
cycles of a CTRL write, and register file gates only after a host edge with
reg_we high. On the RTL the probe sees the two search gates, on the patched
synthesis 30 cells (2 search, 28 register file) and on the ECO netlist 36.
Each rule was seen to fail once on a broken RTL or netlist.

Netlist runs (own check ``abort_netlists`` under make signoff, seconds of one
run in the simulator with the kit's cell models):

.. list-table::
   :header-rows: 1

   * - Run
     - Patched synthesis
     - ECO netlist
   * - ``test=capture`` (1.2)
     - pass, 3
     - pass, 4
   * - ``test=reset_core`` (1.2)
     - pass, 7
     - pass, 8
   * - ``test=abort_commands``
     - pass, 8
     - pass, 12
   * - ``test=abort_capture``
     - pass, 13
     - pass, 21
   * - ``test=abort_search``
     - pass, 18
     - pass, 24
   * - ``test=abort_records``
     - pass, 23
     - pass, 31
   * - ``test=abort_reset``
     - pass, 12
     - pass, 16

The target failed every run on a copy of the synthesized netlist with
u_fft_gate's enable tied high, and on a netlist that does not exist. An
earlier netlist patch had a loop of two inverters in the register port's
acknowledge logic, and every run on that ECO netlist failed at its first
register access (reg_ack unknown). The generator was mended before the layout
that is signed off.

All eleven runs of release 1.2's bench and its two clock gate runs pass on the
patched RTL and on both netlists, with the bench's identity value at
revision 2. Sign-off's gate simulation runs the design's twelve runs on the
patched synthesis and the ECO netlist (signoff-12).

Coverage of the patched RTL is 1,084 of 1,087 lines and 614 of 617 branches.
The misses are the sequencer's unreachable default state and two items of
1.2. Mutants: 29 of 30 caught over all modules and 17 of 20 in control logic,
93.3% and 75.0% by the design's bench alone, which is what binds at a release
(26 of 30 and 14 of 20). Two survivors of the first draw were caught by new
cases (a dropped search after a capture, and the first-record sweep). Four
survive, none visible at the ports within the specification: a lost reset on a
synchronizer's first stage (the minimum reset clears it anyway), the abort
state's term in the command hold (the status echo already holds the next
command's acknowledge past the clear), PROGRESS counting a hypothesis that
completes during the clear (the specification does not fix PROGRESS to the
cycle there), and a status reload of an unchanged word.

Not run: the long run ``test=abort_full`` (a full search aborted after three
hypotheses, then a full search of 1,022 hypotheses against the model) passed
in the simulator and Verilator on the first version of the bench and was not
run again after the command check was made strict. Unit benches of the
patched copy (tb/unit) pass in both simulators but are not part of CI, which
runs the frozen ones on release 1.2. No abort landed in the three cycles while
the gates open, which the host cannot reach; the RTL then starts the search
and aborts it, which was forced once in a scratch bench.

Function of the 98.304 MHz grade
================================

The locked bench and model judge the grade as they judged release 1.4, with
the bench's core period at 10.172 ns from the copy's description. This record
covers the unchanged revision 3 RTL (the trial's) and the grade's RTL with the
squarer, slot match, slot ring, twiddle and butterfly changes.

Locked bench at 10.172 ns
-------------------------

``signoff run signoff/valga_acq_fast.toml --only design,bench`` gives design 14
of 14 and bench 15 of 16 on both RTLs. Each of the twelve transcripts of the
grade's RTL equals that of the unchanged RTL, cycle numbers included, and
bench_cycles is 201,263 with 8,192 cycles per hypothesis.

The failing run is ``+test=abort +sink=random +seed=13``::

   PROGRESS sweep: no abort landed 10793 cycles after the search command

It fails the same way on the unchanged RTL, and passes at 12.207 ns. The
bench marks each command's crossing at the first core_clk edge after the
host_clk edge that follows reg_ack, so an abort k host cycles after the search
command lands ceil(u + 1.96618 k) - 1 core cycles after it, with u the phase
of the search's crossing. At 12.207 ns a host cycle moves u by 0.638 of a core
cycle, and the attempts cover every phase. At 10.172 ns it moves u by only
-0.034, the bench's wait of 0 to 10 host cycles before each search moves it by
at most 0.34, and a whole series of attempts stays on one parity. A debug copy
of the bench that prints every attempt (the locked file unchanged) shows the
design's boundaries where release 1.4 has them:

.. list-table::
   :header-rows: 1

   * - Abort offset (cycles)
     - At 12.207 ns
     - At 10.172 ns
   * - 10,914
     - records
     - records
   * - 10,913
     - PROGRESS 1
     - never landed in 16 attempts (10,914 and 10,915 instead)
   * - 10,912
     - PROGRESS 1
     - PROGRESS 1
   * - 10,795
     - PROGRESS 1
     - PROGRESS 1
   * - 10,794
     - PROGRESS 0
     - PROGRESS 0
   * - 10,793
     - PROGRESS 0
     - never landed in 8 attempts (10,792, 10,794 and 10,795)

The bench then takes 10,912 as the record bound, predicts the PROGRESS
boundary at 10,794 and fails. The capture-end sweep of ``+test=registers
+seed=9`` has the same cause: its leads of 2 to 5 cycles were set for 1.64 core
cycles per host cycle, and at 1.97 every command crosses 1 to 4 cycles after
the last word, so none is dropped. It passes in sign-off's Verilator build by
phase and fails in the simulator and on the RTL as Yosys reads it, which is
what the mutant check runs. The gate bench's ``+test=dropped_progress
+seed=43`` fails for the abort run's reason.

No seed serves every build. Of abort seeds 13 to 24, only 17 passes in
sign-off's Verilator build, and seeds that pass there fail in the simulator or
on Yosys's reading. The locked runs therefore stay as they are, and bench,
coverage and mutants are open in signoff/pending with this reason.

The grade's own bench
---------------------

fast/tb/valga_fast_tb.sv (an extra bench of the grade's configuration) places
the host_clk rising edge of each abort to the picosecond, by stretching one
low phase, so every offset from the search command is reached. At the ports
it checks the first record at 10,920 cycles, records from 10,914 and PROGRESS
1 at 10,913, PROGRESS 1 at 10,795 and 0 at 10,794 (the 119-cycle boundary),
and for two hypotheses records at 19,106, PROGRESS 2 at 19,105 and 18,987 and
1 at 18,986. It passes at 10.172 and 12.207 ns on both RTLs in 1.7 s, and fails
with 20 errors on the unchanged RTL and 27 on the grade's when the abort
decision's send_start term is removed from a scratch copy of valga_peak.

Coverage and mutants, for measurement
-------------------------------------

Sign-off's coverage and mutant checks need every run to pass unmodified, so
they stop on the runs above. For measurement alone, a scratch configuration
that changes only those three seeds (abort 17, registers 13, dropped_progress
64) and adds the grade's bench gives:

.. list-table::
   :header-rows: 1

   * - RTL
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control
     - Design bench alone
   * - unchanged revision 3
     - 1,100 of 1,103
     - 617 of 620
     - 29 of 30
     - 18 of 20
     - 29 and 17
   * - grade
     - 1,186 of 1,189 (99.75%)
     - 646 of 649 (99.54%)
     - 27 of 30
     - 18 of 20
     - 27 and 17

The bars are 26 of 30 and 14 of 20. The survivors on the grade's RTL:

- A synchronizer's first stage without reset, DONE logic and a status
  reload, as in release 1.4. Each was built as a scratch copy and ran all
  runs with the same results as the unmutated RTL.
- u_peak.ring_shift stuck at 0 as the load condition of
  head_history_nonzero, which then keeps its start value. It differs from the
  design only at index 0 with a new best at hypothesis 1,020 or 1,021 and a
  nonzero history, and only when the flag starts at 0 or X. The mutant runs
  start every register at 1, where it equals the design.
- Bit 8 of best[1] inverted in u_peak's response compare. It changes a record
  only when a window's first response arrives while another slot's update
  turns the ring and agrees with that slot's best in bits 12 to 23. A probe
  counted 312 such responses in the workload run, 4 of them equal in those
  bits, and the mutant still passes ``+test=abort_full`` (a full search of
  1,022 hypotheses against the model, 8.43 M cycles).
- u_fft_gate's test-enable pin stuck at 0. It shows only when test_mode
  forces the gate open in scan shift, which the netlist's scan flush covers.

Both peak detector survivors are caught at the unit's ports.
fast/tb/valga_peak_fast_tb.sv (``make fast-unit-peak``) drives valga_peak
with crafted responses, back to back into the slots and with full searches
whose best falls at index 1,020 or 1,021, and checks every record against a
reference written in the bench from the interface's rules, with the read
request order, 14 records, two edges from the last response to the first
record and the abort's outcome on each side of the last response. It passes
on the grade's valga_peak and on release 1.4's in the simulator and in
Verilator (seeds 1 to 10 alike), and fails with 129 errors on a copy with the
compare bit inverted and with 28 on a copy with the load condition stuck, the
latter where the flag starts at 0 or X (the simulator, or Verilator's zero
start). The locked unit bench of valga_peak catches both too (17 and 56 errors
in the simulator). Sign-off's mutant check puts its mutants into the flat
design and counts the benches of valga_acq alone, so no unit bench moves its
figure; a port test at the top would need a snapshot crafted to place a
window's first response against another slot's update, and none was built.

Other findings
--------------

- ``+test=random_reset +seed=7`` fails in the four-state simulator at 10.172
  ns (records with X bits, because a search reads capture memory that was never
  written, which the specification leaves undefined, and the bench holds the
  record in two-state form). It passes in Verilator, at 12.207 ns, and with
  seeds 17 and 18.
- The locked unit benches take no core period: accum and peak run at 10 ns,
  capture, fft, regs and wipeoff at 12.207 ns. They pass on the grade's RTL in
  both simulators, unchanged.
- The four-state reset check (own-check-reset_unknowns, now at the
  description's period) finds no unknown value on the grade's RTL and
  synthesized netlist at 10.172 ns.

Not run here: the benches on the grade's final netlist, and sign-off's
gatesim, which need the layout.

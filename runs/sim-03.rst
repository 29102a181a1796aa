DROPPED cases of release 1.4
============================

Revision 3's STATUS bit 16 DROPPED is checked at the ports by the design's
bench and by the clock gate bench, both from eco/dropped.patch. The design's
bench keeps its twelve runs, sign-off's most, and two of them grow: the
``registers`` run takes a short form of the command cases and ``abort`` a short
form of the PROGRESS case. The cases in full are three new runs of the clock
gate bench, which sign-off's coverage and mutant checks run on the RTL and the
own check ``metal_netlists`` runs on the copy's synthesized netlist and on the
metal ECO's final netlist.

To time a command to the cycle, the bench marks each CTRL write at the first
core_clk edge after the host edge that follows its acknowledge, so the
difference between two writes' marks is exact. Whether a command was taken or
dropped is decided from what the ports show: BUSY 40 host cycles after the
write (a new operation running), then the new search's records, or the next
search of the newly captured words. DROPPED must agree with it in every case.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Cycles
   * - ``test=registers`` (design's bench, extended)
     - short forms of the two runs below, ID 0x5641_4303 and every STATUS
       field
     - 290,139
   * - ``test=abort`` (design's bench, extended)
     - the 1.3 short form and a short PROGRESS case
     - 610,683
   * - ``test=dropped_commands``
     - commands during a capture, while the gates open, during hypotheses and
       while the records go out; aborts that take effect and ignored ones,
       with CAPTURE or SEARCH bits, leave DROPPED alone; a command right after
       an abort that takes effect (taken, DROPPED 0) and right after an
       ignored one (dropped, DROPPED 1); two commands in a row after a core
       reset, a host reset and both; a taken command and a core reset clear
       DROPPED
     - 273,079
   * - ``test=dropped_end``
     - 24 commands swept across the acceptance of a search's fourteenth
       record, every other one behind an ignored abort, and 12 across a
       capture's last word
     - 393,655
   * - ``test=dropped_progress``
     - the PROGRESS rule of the interface specification (Abort), both sides
       of each boundary hit to the cycle
     - 438,006

Every run passes on the patched RTL in the simulator and in Verilator, and
the gate bench's runs on the synthesized netlist of the copy, with all 30
clock gate cells probed. The outcomes of the sweeps agree in all three. At a
search's end a command marked two or more cycles before the fourteenth
record's transfer is dropped and a later one is taken, with or without the
ignored abort before it. At a capture's end a command marked up to the last
word's cycle is dropped. The PROGRESS boundary: from a search command's mark
the first record comes at cycle 10,920, an abort takes effect up to cycle
10,913, and the last hypothesis counts from cycle 10,795, which is the 119
cycles that the specification gives. Each new check was seen to fail once on
a scratch copy with one fault (DROPPED never set, never cleared, set by an
abort's bits, gates opened by a dropped command).

Every release 1.3 case runs again and passes, the one 1.3 case with a dropped
command now expecting DROPPED 1. The long run ``test=abort_full +sink=random
+seed=31`` (a full search aborted after three hypotheses, then a full search
of 1,022 hypotheses against the model) passes in 8,430,396 cycles, 22 s in
the simulator. The model (model/valga_model.py) has the new ID, the DROPPED
field and six more self-checks, 33 in all.

Revision 2 on the ignored-abort case. The ``dropped_commands`` case of a
search written right after an ignored abort was run on release 1.3's patched
copy with the bench adapted in a scratch folder (not committed). The search
is dropped there too: BUSY stays 1, the fourteen records match and no search
follows, and the write is acknowledged 300 to 360 ns after the abort (seeds
41 to 44). Revision 2's text, which says such a command is taken, is listed as
an erratum in the integration notes.

The unit benches of the copy (``make dropped-unit``: FFT, register file,
capture, wipeoff, accumulator, peak detector) pass in both simulators, the
register file's adapted to the 17-bit status word and the new ID. CI runs
them.

Coverage and mutants
--------------------

Sign-off's checks on the copy's RTL with the final benches:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

Lines 1,100 of 1,103 and branches 617 of 620 are covered (99.5% and 99.4% by
the design's bench alone), the three misses as in release 1.3. The benches
catch 29 of 30 mutants over all modules (2 proved equal to the design) and 17
of 20 in control logic, against bars of 85% and 70%; the design's bench alone
catches 93.3% and 80.0%. Four survive, the four of release 1.3 renumbered:

- 22, a synchronizer's first stage without reset, which no port-level test
  within the specification tells apart (sim-02).
- 92, the abort state's term in the command hold: the status echo already
  holds the next command's acknowledge past the clear (sim-02).
- 101, ``state_q == SEARCH`` stuck at 1 in the DONE logic. results_done
  pulses only in SEARCH, and the peak detector's clock stops 15 edges into a
  clear, so the change has no effect in functional mode; a copy with only this
  change passed all ten gate runs. Release 1.3's notes named this survivor as
  PROGRESS counting during the clear; that mutant is now caught by
  ``dropped_progress`` and the abort short form.
- 109, ``!status_ack_host`` stuck at 1: a reload of an unchanged status word
  (sim-02).

The four-state reset simulation (``own-check-reset_unknowns``) passes on the
copy's RTL and its synthesized netlist, with no unknown control output, 14
records, ID 0x5641_4303 and a final STATUS of 0x13.

Weaknesses: after a search command written near the end of a search, the gate
probe accepts gate pulses until the next STATUS read that shows BUSY clear,
because the command may start a search. A search dropped at a search's end is
confirmed by BUSY 0, DONE and PROGRESS unchanged and the closed probe window,
without waiting a full search time (the ignored-abort case does wait). The
design's bench takes 25.7 to 28.1 s in sign-off's Verilator run against 19.9 s
in release 1.3.

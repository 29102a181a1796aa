Power breakdown of release 1.1
==============================

Sign-off reports the block's power on its workload run at the typical corner
in four groups, and release 1.1 misses its clock power target by 0.26 mW
(clock-03). This record splits the same figures by unit and by register bank,
and reads from the workload's activity how often each large bank loads, to
find the banks that would gain from a clock gate of their own. Everything below
comes from the whole sign-off run signoff-08 (commit 763a3d9) and was made by
one command in the build folder of that clone:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/valga_acq build/synth/registers.tsv

The script reads sign-off's report, its instance power table, the workload's
per-pin activity, the final netlist, the register record of synthesis, the
typical Liberty of the PDK and the fixed macro figures of the sign-off
configuration. It prints the groups as sign-off reports them, never
recomputed, and fails on a missing file, a line it cannot parse, or units that
do not add up to sign-off's total within 0.01 mW. It was seen to fail on a
copy of the run's folder with instances.tsv cut off in mid-line
(``POWER BREAKDOWN FAIL: ... instances.tsv:89645: unparsed line``), cut off at
a line end (a register of the record missing from the table) and on a folder
without report.json.

Groups and units
----------------

.. list-table:: Sign-off's groups (report.json)
   :header-rows: 1

   * - Group
     - mW
   * - total
     - 109.92
   * - clock
     - 15.76
   * - sequential
     - 34.31
   * - combinational
     - 10.31
   * - macro
     - 49.54
   * - internal, switching, leakage
     - 62.64, 19.19, 0.09

Internal, switching and leakage add up to 81.92 mW, the sum of the instance
table. The other 28.00 mW is the sign-off configuration's fixed 4.0 mW for each
of the seven SRAMs, which sign-off adds to the macro group. The script adds it
to the unit that holds the macro, so the units give back 109.916 mW, a
difference of +0.0000 mW. The clock tree cells (the root, the three gates and
the tie, heads, stages, third stages, taps and the builder's buffers) add up
to 15.757 mW, exactly sign-off's clock group.

.. list-table:: Units, mW (signoff-08)
   :header-rows: 1

   * - Unit
     - Flops
     - Other logic
     - Macros
     - Total
   * - u_fft
     - 18.43
     - 5.92
     - 29.85
     - 54.19
   * - u_capture
     - 0.59
     - 0.02
     - 12.57
     - 13.18
   * - u_peak
     - 10.66
     - 0.01
     - 0
     - 10.66
   * - u_accum
     - 1.09
     - 0.37
     - 7.13
     - 8.59
   * - u_regs
     - 1.70
     - 0.05
     - 0
     - 1.75
   * - u_seq
     - 0.79
     - 0
     - 0
     - 0.79
   * - u_wipeoff
     - 0.53
     - 0.05
     - 0
     - 0.58
   * - port registers (143, sample bus, result stream, register port)
     - 0.51
     - 0
     - 0
     - 0.51
   * - clock tree (891 cells)
     -
     -
     -
     - 15.76
   * - repair buffers (2,512)
     -
     - 3.57
     -
     - 3.57
   * - hold buffers (509), port buffers, resets, rest
     -
     - 0.34
     -
     - 0.34

Synthesis leaves its own 13,474 cells without hierarchy, so each is counted in
the unit that most of the named cells in its fan-out belong to (219 cells,
0.07 mW, reach none and are in the last row). A port register is a flop whose
D comes from an input port or whose Q reaches an output port through buffers.

Register banks and their enables
--------------------------------

A bank is a register of the RTL, all bits and slots together. For each flop
the script finds the load enable in the final netlist: the DE pin of a
sedfxtp, followed back through buffers and inverters to the net synthesis
made, or, for a flop without DE, the net in the logic ahead of D at which D
equals Q at one level and takes new data at the other (checked with the
Liberty functions on random vectors, up to five levels back). The duty is the
share of time that net is at its load level in the workload run, which for a
register-driven enable is the share of cycles in which the bank loads, and loads are its rising edges. Flop
power is the internal and switching power of the flops themselves, and the
leaf share is each clkbuf_leaf's power in proportion to the bank's share of
its sinks.

.. list-table:: Banks that load in few cycles (signoff-08 workload, 201,176 core_clk cycles)
   :header-rows: 1

   * - Registers
     - Flops
     - Enable net (made from)
     - Duty
     - Loads
     - Flop mW
     - Leaf mW
   * - u_peak slot ring: best, second, best_phase, best_offset, best_age,
       best_at_zero, best_at_one, value_zero, value_one, value_previous,
       value_before, history_max
     - 2,590
     - _01944_ at DE (update, drop)
     - 0.174%
     - 337
     - 10.37
     - 3.32
   * - u_regs.cmd_capture, cmd_search, cfg_first, cfg_count, cfg_start
     - 176
     - _02621_ at DE (cmd_take)
     - 0.0005%
     - 1
     - 0.71
     - 0.26
   * - u_seq.srch_first, srch_count, srch_start
     - 174
     - _02596_ at DE (take and cmd_search)
     - 0.0005%
     - 1
     - 0.70
     - 0.26
   * - u_regs.hold_capture_q, hold_search_q, hold_first_q, hold_count_q,
       hold_start_q (host_clk)
     - 176
     - _02766_ at DE (send)
     - 0.0008%
     - 1
     - 0.43
     - 0.15
   * - u_regs.start_q, first_q, count_q (host_clk)
     - 174
     - sixteen nets, one per 11-bit slot of start_q and one each for first_q
       and count_q, from the hold logic ahead of D (write to their address)
     - 0.0008% each
     - 1 each
     - 0.39
     - 0.16
   * - u_peak.res_data
     - 64
     - _01726_ for 43 flops (sending, res_valid), not found for 21
     - 0.0075%
     - 1 (15 cycles)
     - 0.25
     - 0.09
   * - u_capture.data0_q, data1_q
     - 64
     - read0_q, read1_q at DE
     - 6.1%
     - 12,288 each
     - 0.27
     - 0.10

One start_q slot appears as two nets, ten flops on _01386_ and one on
_01397_ low, which the trace did not merge. The other banks of 32 bits or more
load every cycle: the FFT's delay taps (u_fft.u_s5_delay to u_s9_delay, 2,330
flops, 10.79 mW, no feedback at D), u_capture.word_q and ram_wdata_q and
u_wipeoff.word_q. u_regs.rdata_q loads in 75% of host cycles (30,455 loads),
and the trace found no enable for 12 of its 32 flops.

The flops' clock pins take nearly all of their power. Liberty charges a
sedfxtp_1 0.0493 pJ per clock cycle at 0.12 ns of slew with D steady, 4.04 uW
at 81.92 MHz, and nothing with the clock stopped (sdfxtp_1 0.0398 pJ,
3.26 uW, sdfrtp_1 0.0473 pJ). The ring's 2,590 flops take 10.37 mW, 4.00 uW
each, so their data toggles add little.

The SRAMs take 49.54 mW, of which 21.54 mW from Liberty and 28.00 mW fixed.
Their Liberty charges the same internal power on every clock edge of clk0
whatever csb0 and web0 are (13.81 for the 32x512, 9.59 for the 32x256 and
9.39 for the 8x1024, each rise and fall), so a macro that is not selected
costs as much as one that is, and only stopping its clock would lower it.
This was read, not acted on.

The estimate against the measurement
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - signoff-08
   * - slot ring flops
     - 2,534
     - 2,590
   * - their sequential power
     - about 8.4 mW
     - 10.37 mW
   * - their share of the leaves
     - about 3.5 mW
     - 3.32 mW pro rata; 190 leaves whose sinks are mostly ring flops
       (2,577 of their 2,676) take 3.43 mW
   * - ring enable duty
     - under 0.2%
     - 0.174% (337 loads)
   * - configuration and held-command copies on host_clk
     - 350 flops, about 0.7 mW
     - 350 flops, 0.82 mW, and 0.31 mW of leaves

The ring holds 56 more flops than the plan's 181 bits a slot count
(best_age, best_at_zero and best_at_one, four bits a slot), and its flops are
sedfxtp_1 with the enable at DE, whose clock pin takes a quarter more than the
sdfxtp_1 the estimate assumed. The rest of the estimate holds.

Banks to gate
-------------

A gate pays where the enable is off in most workload cycles and the flops'
clock pins and leaves behind it save more than the gate takes (0.02 mW, the
mean of the three sdlclkp_4 of signoff-08). The saving below is the flops'
clock-pin energy from Liberty and the leaf share, both for the cycles in which
the bank holds, less one gate. In order of saving:

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Enable
     - Duty
     - Expected saving
   * - u_peak slot ring
     - 2,590
     - ring_shift (update or drop), _01944_
     - 0.174%
     - 13.6 mW (10.34 at the pins, 3.32 of leaves)
   * - u_regs core-side copies (cfg_*, cmd_capture, cmd_search)
     - 176
     - cmd_take, _02621_
     - 0.0005%
     - 0.95 mW
   * - u_seq.srch_*
     - 174
     - take and cmd_search, _02596_
     - 0.0005%
     - 0.94 mW
   * - u_regs held-command copies (hold_*)
     - 176
     - send, _02766_
     - 0.0008%
     - 0.56 mW
   * - u_regs configuration copies (start_q, first_q, count_q)
     - 174
     - one gate on the OR of their sixteen write enables, which stay at D
     - 0.0008% each
     - about 0.52 mW (0.39 at the pins, 0.16 of leaves); a gate per slot
       would save 0.009 to 0.015 mW each

Together they come to about 16.6 mW of the 109.92 mW. The ring's leaves alone
would bring sign-off's clock group from 15.76 mW to about 12.5 mW if the gate
sits ahead of them, since the leaves and gates count there and the flops'
pins count as sequential. A gate on the ring adds a stage to its path in the
accumulator's branch, so its taps must be trimmed to match.

The sample-bus and result-stream port registers stay ungated, and so do the
register file's request capture, synchronizers, acknowledge and read data and
status, which clock every cycle. res_data (0.0075%) and the capture's read
registers (6.1%, 0.15 mW each) are left out on those grounds and on their size.

Not measured
------------

The savings are estimates from the signoff-08 tables, not a run with the gates
in place: the gates' own enable logic, the leaves that the builder would
cluster anew behind them, any hold buffers and the change of the flops from
sedfxtp to sdfxtp are not counted. Activity comes from a run without cell
delays, so glitches are left out, and SRAM power rests on typical-only
Liberty and the configuration's fixed figure. The enable trace was not
checked by hand beyond the ring, the register file and the sequencer.

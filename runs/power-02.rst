Power of release 1.2 with the bank gates
========================================

Release 1.2 stops the clock of the four register banks that power-01 found
loading in few cycles of the workload: the peak detector's slot ring, the
core's and the search's copies of the configuration, and the register file's
configuration and held command on host_clk (the plan's Clock gating,
clock-04). This record compares sign-off's power of the whole sign-off run
signoff-10 (commit 82a7a89) with that of signoff-08 (release 1.1, commit
763a3d9), both at the typical corner on the same workload, and gives how long
each gate is open. The tables below come from one command, run with this
commit's script on the build folder of each run:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/valga_acq build/synth/registers.tsv

The script now finds the clock tree by following each clock from its port
through buffers, inverters and gates, rather than by cell name, because
synthesis names the register file's gates clockgate$_1 to $_27 and the clock
script gives each of them a buffer (clockgate__1_buffer and so on). It fails
unless these cells are exactly the cells of sign-off's clock group
(power/clocks.log) and add up to sign-off's clock figure within 0.01 mW, as the
units must add up to the total. For every sdlclkp it reads the duty of the net
on GATE from the workload's activity, or the level of the tie that drives it,
and counts the flops, SRAM clock pins and buffers up to the next gate. On
signoff-08 it gives the units and banks of power-01 unchanged. On copies of signoff-10's folder it failed as it should: with one gate's line
taken out of clocks.log (``POWER BREAKDOWN FAIL: 1 cells differ between the
clock network and sign-off's clock group, peak_ring_gate_2 only in the clock
network from the ports``), with one gate's GATE entry taken out of
activity.tcl (``no activity on search_config_gate_0.GATE``), with report.json's
clock figure raised by 0.05 mW, and without clocks.log.

Groups
------

.. list-table:: Sign-off's groups at typical (report.json), mW
   :header-rows: 1

   * - Group
     - 1.1 (signoff-08)
     - 1.2 (signoff-10)
     - Change
   * - total
     - 109.92
     - 92.39
     - -17.53
   * - clock
     - 15.76
     - 11.14
     - -4.62
   * - sequential
     - 34.31
     - 21.74
     - -12.57
   * - combinational
     - 10.31
     - 9.97
     - -0.34
   * - macro
     - 49.54
     - 49.54
     - 0
   * - internal, switching, leakage
     - 62.64, 19.19, 0.09
     - 48.18, 16.12, 0.09
     - -14.46, -3.07, 0

Both targets of release 1.2 are met. The goal items of report.json read
11.137 (at most 13) for clock_power_mw and 92.387 (at most 100) for power_mw,
and signoff-10 passed as a whole:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS valga_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flops behind the gates account for the sequential group's drop, and the
leaves behind them for most of the clock group's. The units give back
92.387 mW (difference +0.0000 mW) and the 954 clock cells 11.137 mW
(+0.0000 mW).

.. list-table:: Units, mW
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
   * - u_fft
     - 54.19
     - 54.21
   * - u_capture
     - 13.18
     - 13.18
   * - u_peak
     - 10.66
     - 0.33
   * - u_accum
     - 8.59
     - 8.58
   * - u_regs
     - 1.75
     - 0.27
   * - u_seq
     - 0.79
     - 0.09
   * - u_wipeoff
     - 0.58
     - 0.58
   * - port registers (143)
     - 0.51
     - 0.51
   * - clock tree (890 and 954 cells)
     - 15.76
     - 11.14
   * - repair buffers (2,512 and 1,871)
     - 3.57
     - 3.12
   * - hold buffers (509 and 653), port buffers, resets, rest
     - 0.34
     - 0.39

power-01 counted 891 clock cells for 1.1. The tie of the free branch's gate is
not in sign-off's clock group, and at 3 pW it changed no figure. The
layout of 1.2 needed 641 fewer repair buffers and 144 more hold buffers.

Clock tree
----------

.. list-table:: Clock tree by part, mW
   :header-rows: 1

   * - Part
     - 1.1 cells
     - 1.1 mW
     - 1.2 cells
     - 1.2 mW
   * - root (core_clk_root)
     - 1
     - 0.012
     - 1
     - 0.012
   * - search and free gates (u_fft_gate, u_accum_gate, core_clk_free_gate)
     - 3
     - 0.061
     - 3
     - 0.061
   * - bank gates on core_clk (peak_ring_gate_0 to _3, core_config_gate_0,
       search_config_gate_0)
     -
     -
     - 6
     - 0.013
   * - trunk (heads, stages, drives)
     - 29
     - 1.103
     - 30
     - 0.974
   * - taps
     - 15
     - 0.662
     - 16
     - 0.521
   * - builder levels, core_clk
     - 142
     - 2.693
     - 154 (39 behind bank gates)
     - 2.233
   * - leaves, core_clk
     - 650
     - 10.652
     - 662 (201 behind bank gates, 0.006 mW)
     - 7.018
   * - host tree: builder levels and leaves
     - 50
     - 0.573
     - 28
     - 0.268
   * - host tree: clockgate$_1 to $_27 and their buffers
     -
     -
     - 54
     - 0.037
   * - sum
     - 890
     - 15.757
     - 954
     - 11.137

The core_clk leaves take 3.63 mW less than in 1.1. The ring's 166 leaves now
take 0.006 mW, and the 33 bank gates with every buffer behind them 0.06 mW.

Gates in the workload
---------------------

The open fraction is the duty of the GATE net in the workload run (201,176
core_clk cycles, 2.456 ms). Every gate's test enable stays low there.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops up to the next gate
     - GATE from
     - Open
     - Openings
   * - core_clk_free_gate
     - 337, 2 SRAM clock pins
     - core_clk_free_tie (tied high)
     - 1
     - none
   * - u_fft_gate, u_accum_gate
     - 3,909 and 385, 8 and 2 SRAM clock pins
     - u_seq.gate_enable_q
     - 99.09%
     - 1 each
   * - peak_ring_gate_0 to _3
     - 647 or 648 each, 2,590 in all
     - _02042_ (update, drop)
     - 0.174%
     - 337
   * - core_config_gate_0
     - 176
     - _03558_ (cmd_take)
     - 0.0005%
     - 1
   * - search_config_gate_0
     - 174
     - _03705_ (take and cmd_search)
     - 0.0005%
     - 1
   * - clockgate$_1 to $_11 (hold_*)
     - 16 each, 176 in all
     - _01051_ (a write decode)
     - 0.072%
     - 44
   * - clockgate$_12 to $_27 (start_q, first_q, count_q)
     - 11 each, 10 for first_q and count_q, 174 in all
     - one write decode each
     - 0.080% to 0.132%
     - 49 to 81

The register file's gates open 44 to 81 times, while their registers load
once each in the workload (power-01). Their GATE nets decode the register
port's address, write and data registers (u_regs.addr_q, we_q, wdata_q)
without the request, and those registers load in every host_clk cycle. The
flops keep their own enables, so the extra openings cost only clock pulses:
the 27 gates, their buffers and their 350 flops take 0.075 mW together.

The estimate against the measurement
------------------------------------

The saving of each bank is its flops' power and its share of the leaves in
1.1, less its flops, gates and every buffer behind them in 1.2:

.. list-table:: mW
   :header-rows: 1

   * - Bank
     - 1.1 flops and leaf share
     - 1.2 flops, gates and buffers
     - Saving
     - Estimate (power-01)
   * - slot ring
     - 13.689
     - 0.045
     - 13.644
     - 13.6
   * - core's configuration copies
     - 0.975
     - 0.002
     - 0.973
     - 0.95
   * - search's copy
     - 0.962
     - 0.002
     - 0.960
     - 0.94
   * - held command on host_clk
     - 0.584
     - 0.037
     - 0.547
     - 0.56
   * - configuration on host_clk
     - 0.544
     - 0.038
     - 0.506
     - about 0.52
   * - sum
     - 16.754
     - 0.125
     - 16.629
     - about 16.6

The estimate holds bank by bank. The block as a whole saves 17.53 mW, 0.90 mW
more than the banks. Most of the rest comes from the new layout: the repair
buffers take 0.45 mW less, and the trunk, taps and builder levels 0.73 mW
less (in part the levels above the ring's leaves, which the estimate left
out), while the leaves of the ungated registers take 0.21 mW more.
power-01 expected the clock group to fall to about 12.5 mW with the ring's
leaves alone, and it fell to 11.14 mW because the other banks' leaves and the
builder levels fell too.

IR drop
-------

Sign-off's static IR check of signoff-10 reads the drop at the new power:

.. code-block:: text

   drop/VDD  0.61589 % (at most 3), 11.1 mV at u_fft.u_delay256.u_macro (1568.41, 747.35)
   drop/VSS  0.67389 % (at most 3), 12.1 mV at u_fft.u_delay256.u_macro (1568.41, 747.35)

The worst drop fell from 0.74% (13.3 mV on VSS at the same macro, signoff-08)
to 0.67% (12.1 mV). On VDD it fell from 0.69% (12.4 mV at a clock leaf of the
accumulator branch) to 0.62% (11.1 mV), and its worst point moved to the
macro.

Not measured
------------

Activity comes from a run without cell delays, so glitch power is left out,
and it comes from the one workload, so the open fractions hold for that
workload alone. The SRAMs' 49.54 mW rests on their typical-only Liberty and
the sign-off configuration's fixed 4 mW per macro, so the macro group and the
IR drop are estimates. The new logic of the register file's gate enables is
counted in u_regs, not apart. Synthesis makes the register file's 27 gates
sdlclkp_2, but they are sdlclkp_4 in the final netlist, and the step that
sized them up was not looked into. No layout of 1.2 without the gates was
made, so the part of the saving that the new layout gave is known only as
closely as above.

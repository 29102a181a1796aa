Whole sign-off after the prefix-adder change
============================================

After RTL freeze the counters and adders of 9 to 15 bits were rewritten as
prefix adders for the review's R8. The layout was rebuilt from synthesis
with the same scripts and settings, and a quick sign-off of slack,
electrical and clocks found one new fault: scan_in[5] met its first scan flop
with no buffer between, since placement had put none on that port this time.
The stitch script now puts a kept buf_2 at every scan_in pin, as it already
did at scan_out. The rebuilt layout then went through a whole run with
--record, which wrote runs/signoff.csv.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
     fail slew/func/ss_100C_1v60: 104 pins over; worst u_fft.u_delay256.u_macro/addr1[7]
          0.04714 ns (at most 0.04), u_fft.u_delay128.u_macro/addr1[7] 0.04471 ns
     fail slew/scan/ss_100C_1v60: the same 104 pins
   FAIL  record       nothing fails under the pending row valga_acq:record: remove the row
   figures: synth_cells=21731 cell_area_um2=3.7433e+05 power_mw=106.77
            setup_slack_ns=1.3516 hold_slack_ns=0.10841
   SIGNOFF FAIL valga_acq (not signed off): 28 passed; failed: record; open: electrical

The record item failed only because its pending row outlived the first
recorded run; the row is gone, and a following run of slack, electrical,
clocks and record gives SIGNOFF PARTIAL with electrical open and record
passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01
     - signoff-02
   * - setup slack, ss, func / scan (ns)
     - +1.463 / +1.782
     - +1.352 / +3.831
   * - hold slack, ff (ns)
     - +0.105
     - +0.108
   * - placed cells
     - 24,961
     - 25,076
   * - standard-cell area (um2)
     - 376,119
     - 374,328
   * - utilization
     - 46.6%
     - 46.6%
   * - power, typical (mW)
     - 107.7
     - 106.8
   * - static IR drop
     - 0.74%
     - 0.73% (13.2 mV)
   * - clock skew / port skew (ns)
     - 0.46 / 0.29
     - 0.52 / 0.30
   * - clock-pin slew at typical (ps)
     - 102
     - 121
   * - worst SRAM address slew, ss (ns)
     - 0.0456
     - 0.0471
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The project's own scripts pass on this layout (8 passed, 0 failed): 46.06%
starting utilization, the 2:1 outline, 197 pins in order on the south edge,
met5 free of signals, no cell outside the approved list, 433 hold buffers
with 2,063 um2 (0.55% of the standard-cell area), eight scan chains flushed, and no unknown port
value after reset in the RTL or the routed netlist. The power and IR figures
rest on the SRAMs' typical-only views and the specification's 4 mW per SRAM,
so they are estimates.

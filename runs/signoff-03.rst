Whole sign-off with the leaf-cluster clock tree
===============================================

The layout of clock-01, rebuilt from synthesis with the larger leaf
clusters, went through a whole run with --record, which renewed
runs/signoff.csv.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
     fail slew/func/ss_100C_1v60: 104 pins over; worst u_fft.u_delay256.u_macro/addr1[7]
          0.04548 ns (at most 0.04), u_fft.u_delay256.u_macro/addr1[6] 0.04512 ns
     fail slew/scan/ss_100C_1v60: the same 104 pins
   figures: synth_cells=21731 cell_area_um2=3.7604e+05 power_mw=107.85
            setup_slack_ns=1.258 hold_slack_ns=0.11259
   SIGNOFF OPEN valga_acq (not signed off): 28 passed; open: electrical

Every check but the SRAM address slew passes, as in signoff-02.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02
     - signoff-03
   * - setup slack, ss, func / scan (ns)
     - +1.352 / +3.831
     - +1.258 / +2.782
   * - hold slack, ff (ns)
     - +0.108
     - +0.113
   * - placed cells
     - 25,076
     - 24,965
   * - standard-cell area (um2)
     - 374,328
     - 376,038
   * - power / clock power, typical (mW)
     - 106.8 / 13.5
     - 107.9 / 14.6
   * - static IR drop
     - 0.73%
     - 0.74% (13.3 mV)
   * - mean core_clk arrival at ss (ns)
     - 5.40
     - 4.56
   * - clock skew / port skew (ns)
     - 0.52 / 0.30
     - 0.43 / 0.26
   * - clock-pin slew at typical (ps)
     - 121
     - 128
   * - hold buffers
     - 433, 0.55% of cell area
     - 324, 0.38% of cell area
   * - worst SRAM address slew, ss (ns)
     - 0.0471
     - 0.0455
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The shorter tree costs 1.1 mW more clock power in sign-off's power check,
from the 73 more tree buffers, and 0.1 ns of setup slack that was not traced
to its path. The project's own scripts pass on this layout (8 passed, 0
failed), with the hold buffers at 1,411 um2. The power and IR figures rest
on the SRAMs' typical-only views and 4 mW per SRAM, so they are estimates.

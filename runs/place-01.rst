First floorplan and global placement
====================================

The synthesized netlist of the first synthesis run went through the
floorplan, the power grid, the scan swap, global placement and chain
stitching, with eight threads.

The core was sized from 46% starting utilization measured as sign-off counts
it: 0.46 A = 299,371 um2 of cells + 50,248 um2 of scan swap + 1,629,026 um2
of macros + taps at 1.64% of the free core, which gives A = 4.40 mm2. The die
is 2,986.56 by 1,493.28 um and the core 2,964.70 by 1,482.40 um. The
floorplan database reads 46.06% after the swap and the taps.

The middle row needs 2,937.74 um against 2,964.70 um of core, so
u_accum.u_ram stays in it with 27 um to spare.

.. list-table::
   :header-rows: 1

   * - Path (slow corner, ideal clocks)
     - Slack (ns)
   * - worst, accumulator square u_accum.s2_im to s3_im_square
     - +1.19
   * - FFT flop delay of stage 9 into its butterfly
     - +1.30
   * - FFT twiddle pipelines u_p3, u_p5
     - +1.33
   * - accumulator write data into the SRAM (loop round the macro)
     - +1.51
   * - res_ready to the result registers
     - +2.13
   * - SRAM read data to its registers
     - +3.1 to +4.9
   * - sample bus to the capture RAMs
     - +4.78
   * - delay-line write data round the macros
     - +9.5 or more
   * - host_clk worst
     - +8.84

core_clk has no violation (WNS 0, TNS 0), so the goal of no worse than -0.61
ns holds with margin. A trial global route ended with no overflow; its
tightest spot, at 90%, is below port 0 of u_capture.u_ram1. The chains hold
1,081 or 1,082 flops each on core_clk and 432 on host_clk.

These slacks use ideal clocks and estimated wires, and the SRAM views are
typical-only, so they are estimates.

Trial of the 98.304 MHz grade on release 1.2's floorplan
========================================================

Before any change to the design, the revision 3 RTL (release 1.2's files with
both ECO patches) was synthesized and placed with core_clk at 10.172 ns and the
crossings bounded at 10.0 ns, on release 1.2's floorplan and flow, with scan
flops, clock gates, 5% derates and the 0.37 ns setup uncertainty. This is
``make fast-place`` with fast/grade.patch holding only the constraints and the
core period, at eight threads. ``make fast-endpoints`` lists the worst path to
every endpoint under a bound at ss, grouped by register.

Synthesis reads the shorter clock and maps faster logic: 22,088 cells (8,023
registers), against 21,786 at 12.207 ns, and its own layout estimate meets
10.17 ns with 0.03 ns to spare.

At global placement, before any repair (3_3_place_gp, ideal clocks), three
groups lie under +0.3 ns:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints (registers)
     - Worst (ns)
     - Worst path
   * - u_fft
     - u_p3.out_re (6 below 0, 7 under +0.3)
     - -1.899
     - u_p3.carry_re[2], 0.306 pF unbuffered (3.79 ns at Q), then 15 cells
   * - u_fft
     - u_p5.out_im (3 below 0)
     - -0.428
     - u_p5.carry_im[2] through the adder
   * - u_accum
     - u_ram din0 (1 under +0.3)
     - +0.217
     - read_data through the sum adder and the clear mux, round the macro

Once repair_design has buffered the long nets (3_5_place_dp, ideal clocks) no
endpoint lies under +0.3 ns. Under +0.9 ns there are 194 endpoints in 26
groups:

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Worst (ns)
     - Worst start
   * - u_accum
     - s3_im_square, s3_re_square (squarer)
     - +0.455, +0.774
     - s2_im, s2_re
   * - u_fft
     - twiddle pipelines u_p1 to u_p5, sum and carry (110 endpoints)
     - +0.502 (u_p5.sum_re)
     - u_rom.sin_magnitude, cos_magnitude, cos_negative
   * - u_fft
     - twiddle pipelines, carry to out (u_p2 to u_p5)
     - +0.632 (u_p2.out_im)
     - carry_im
   * - u_fft
     - stage 10 butterfly out_im, out_re
     - +0.673
     - u_s10.rotated_im
   * - u_peak
     - res_data (61 of 64 bits)
     - +0.659
     - res_ready

The squarer's worst path is 20 cells, eight of them full-adder carries:
s2_im[1] (0.81 ns at Q, fanout 8) then the partial products and a ripple of
COUT stages to s3_im_square[21] at 8.86 ns, against 9.31 ns required.

Against the expected list
-------------------------

The expected list comes from release 1.4's routed sign-off, each endpoint under
+2.3 ns at 12.207 ns less 2.035 ns. The placed figures with ideal clocks read
0.7 to 1.3 ns kinder than that. Part of it is synthesis, which now maps for the
shorter clock, and part is the ideal clocks, which leave out the SRAMs' clock
arrival and the tree that the port budgets follow.

.. list-table::
   :header-rows: 1

   * - Path
     - Expected at 10.172 ns
     - Trial at placement
   * - accumulator squarer, s2 to s3_square
     - -0.80
     - +0.455
   * - accumulator read-add-write round u_accum.u_ram to din0
     - -0.71
     - +0.217 before repair, above +0.9 after
   * - peak update into the slot ring
     - -0.51
     - above +0.9
   * - stage 11 butterfly, delay 1
     - down to -0.67
     - above +0.9
   * - stage 10 butterfly, delay 2
     - -0.25
     - +0.673
   * - slot match into the accumulator's word address
     - -0.19
     - above +0.9
   * - res_ready into the result registers
     - -0.20
     - +0.659
   * - twiddle pipelines u_p3, u_p5, stage 9 into its butterfly
     - about -0.7
     - +0.502 (u_p5), -1.899 before repair (u_p3)

Every path of the expected list shows among the worst at placement but the
slot ring, the slot match and stage 11, which the trial reads above +0.9 ns.
The placement estimate is not what sign-off will read, so the fixes named in
the plan stand for all eight paths, and each is judged again once the tree and
the routes stand.

Not judged here
---------------

The flow went on to the clock tree and global routing (``make fast-groute``),
but release 1.2's tree script builds a wrong tree on the revision 3 netlist:
the slot ring's four taps arrive at 12.5 ns against 3 ns, and the trims chase
that. The slacks at global route (169 endpoints below zero, down to -4.5 ns)
are those of that tree and are not used. The tree is redone for the grade
before any figure after placement is taken.

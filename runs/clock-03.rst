Clock tree designed from the data flow
=====================================

Release 1.0 clocks core_clk through the builder's own tree: 4.695 ns of mean
insertion at ss and 0.418 ns of skew, measured as sign-off measures them.
Release 1.1 asks for at most 3.7 ns and 0.35 ns from a tree laid out by
script, with clock power at most 15.5 mW and setup no worse than 1.0's
+1.088 ns. Every run below starts from the placement of release 1.0, which
the flow rebuilds at 8 threads (the first 100,000 lines of its final DEF
matched the release build's), and goes through clock tree synthesis, routing and the ECO stage.
Each was judged at global route by a script of our own and then on the
extracted layout by the new clock check (scripts/check_clock.tcl), which
reproduces sign-off's clock_latency_ns and clock_skew_ns of the 1.0 layout to
the picosecond and fails there on insertion and skew.

Cause and fix
-------------

The structure is the plan's (Clock tree): a clkbuf_8 at the pin, the two
gates and a third sdlclkp_4 with its enable tied on beside it, regions by
band and gap, and three inverter stages from each gate to each tap, with
the builder's leaves below the taps. As built, the taps lie up to 1.41 ns
apart at ss, because the accumulator's and the free registers' regions lie
500 to 1,500 um from the root and the FFT's north-east regions 2,800 um.
The trim that closes that gap went through three versions.

1. One head for each branch, trimmed by moving each tap's third stage and by
   resizing the heads and second stages. Resizing a shared head moved every
   group of its branch at once by 0.5 ns or more, and the rounds oscillated
   between taps from 2.99 to 4.37 ns.
2. One head for each group, a group's second stage moved on beyond its
   centre to add wire, taps trimmed at their third stage, each round
   routed again from scratch. After post-route extraction this gave 3.221 ns
   and 0.392 ns of skew. A trim in the ECO stage on extracted wires then
   took it to 0.381 ns, and sign-off read 15.76 mW and +1.050 ns.
3. The same groups, but the third stage trimmed by size. Moving a clkinv_8
   along the wire that another clkinv_8 drives only hands wire between two
   equal drivers and changes almost nothing, which is why the third-stage
   trims of version 2 had no effect and the group stages carried all of it.
   An early tap's third stage now drops to clkinv_4 (or clkinv_2) and then
   moves back towards its second stage to take on more of the wire. Taps
   are aligned on the middle of their sinks' range, and only the moved
   cells' nets are routed again between rounds. The taps ended within
   0.17 ns of each other on global routes, and the extracted layout met
   the skew target with 0.332 ns.

The ECO's first trim, which moved third stages on extracted wires, was then
dropped. It times its moved stages' new nets on estimates until they are
routed, so on two trial layouts it took the skew from 0.36 to 0.42 ns and from
0.53 to 0.58 ns, and on a third it brought 478 hold buffers (1.16% of the cell
area). The ECO repairs setup up to +1.12 ns on extracted wires instead, which
took the worst slack from +1.082 to +1.170 ns with 403 small buffers and
inverters and 104 resized cells.

4. The ECO then trims by size alone, so that every net keeps its extracted
   parasitics while a step is judged. Each step tries the next size for each
   inverter on the way from the earliest and the latest tap, at either
   corner, back to its gate, and keeps the one that lowers the cost most: the
   skew at ss, or the skew at ff scaled by the ratio of the mean insertions
   where that is larger. On the layout of version 3 it took one step:

   .. code-block:: text

      Clock trim: 15 taps, register skew 0.330 ns at the slow corner, 0.312 ns scaled from the fast.
      Clock trim: core_clk_free_gate_drive_1 to sky130_fd_sc_hd__clkinv_4, register skew 0.295 ns
                  at the slow corner, 0.285 ns scaled from the fast.

   After routing and extraction the clock check read 0.296 ns, so the
   prediction held to 1 ps. On the clkbuf_4 trial of the table below it
   predicted 0.315 ns and the extraction gave 0.316 ns.

Results
-------

From the clock check of the chosen layout (version 4), midway arrivals in
ns, registers only:

.. code-block:: text

   ss_100C_1v60   core_clk 7571 registers  mean 3.240  3.113 to 3.409  skew 0.296   9.1 %
                  free  687  3.276   fft 3909  3.222   accum 2975  3.256
                  taps from 3.139 (u_fft_gate_tap_1) to 3.357 (core_clk_free_gate_tap_0)
                  SRAM clock pins 12  3.089 to 3.346
                  port registers -0.092 to +0.164 round the mean, against 0.500
                  narrowest high phase 45.6 % at u_fft.u_delay1024.u_macro/clk1
   ff_n40C_1v95   core_clk 7571 registers  mean 1.195  1.147 to 1.250  skew 0.104   8.7 %
   CLOCK PASS

By tap, at both corners (the SRAM clock pins on their own line):

.. list-table:: Arrival by tap, midway, ns (signoff-08 layout)
   :header-rows: 1

   * - Tap
     - Sinks
     - ss, mean (range)
     - ff, mean (range)
   * - core_clk_free_gate_tap_0
     - 253
     - 3.357 (3.250 to 3.409)
     - 1.233 (1.198 to 1.250)
   * - core_clk_free_gate_tap_1
     - 434
     - 3.228 (3.207 to 3.244)
     - 1.187 (1.177 to 1.194)
   * - u_accum_gate_tap_0
     - 724
     - 3.244 (3.228 to 3.255)
     - 1.193 (1.186 to 1.197)
   * - u_accum_gate_tap_1
     - 725
     - 3.296 (3.282 to 3.312)
     - 1.215 (1.210 to 1.219)
   * - u_accum_gate_tap_2
     - 724
     - 3.283 (3.270 to 3.292)
     - 1.213 (1.208 to 1.217)
   * - u_accum_gate_tap_3
     - 621
     - 3.222 (3.150 to 3.248)
     - 1.185 (1.158 to 1.194)
   * - u_accum_gate_tap_4
     - 181
     - 3.150 (3.114 to 3.155)
     - 1.166 (1.150 to 1.169)
   * - u_fft_gate_tap_0
     - 388
     - 3.250 (3.212 to 3.282)
     - 1.194 (1.181 to 1.210)
   * - u_fft_gate_tap_1
     - 368
     - 3.139 (3.113 to 3.151)
     - 1.158 (1.147 to 1.163)
   * - u_fft_gate_tap_2
     - 462
     - 3.180 (3.150 to 3.202)
     - 1.186 (1.174 to 1.192)
   * - u_fft_gate_tap_3
     - 461
     - 3.223 (3.184 to 3.240)
     - 1.200 (1.182 to 1.206)
   * - u_fft_gate_tap_4
     - 557
     - 3.279 (3.264 to 3.300)
     - 1.213 (1.206 to 1.219)
   * - u_fft_gate_tap_5
     - 558
     - 3.205 (3.189 to 3.236)
     - 1.178 (1.172 to 1.184)
   * - u_fft_gate_tap_6
     - 557
     - 3.275 (3.259 to 3.287)
     - 1.210 (1.199 to 1.213)
   * - u_fft_gate_tap_7
     - 558
     - 3.198 (3.189 to 3.211)
     - 1.177 (1.172 to 1.183)
   * - SRAM clock pins (core_clk)
     - 12
     - 3.198 (3.089 to 3.346)
     - 1.178 (1.134 to 1.225)

Clock power on sign-off's workload run at the typical corner, split by part
of the tree from its instance table:

.. list-table::
   :header-rows: 1

   * - Part
     - 1.0 (signoff-05)
     - version 2
     - version 3
     - version 4 (signoff-08)
   * - root and gates
     - 0.02 mW
     - 0.07 mW
     - 0.07 mW
     - 0.07 mW
   * - heads, second and third stages
     - -
     - 1.11 mW
     - 1.11 mW
     - 1.10 mW
   * - taps
     - -
     - 0.66 mW
     - 0.66 mW
     - 0.66 mW
   * - builder's upper levels
     - 3.68 mW (203 cells)
     - 2.70 mW (142)
     - 2.69 mW (142)
     - 2.69 mW (142)
   * - builder's leaves
     - 10.09 mW (566 cells)
     - 10.65 mW (650)
     - 10.65 mW (650)
     - 10.65 mW (650)
   * - host_clk's tree
     - 0.61 mW
     - 0.57 mW
     - 0.57 mW
     - 0.57 mW
   * - total
     - 14.40 mW
     - 15.76 mW
     - 15.76 mW
     - 15.76 mW

The worst paths at sign-off's corners (version 4, signoff-08):

.. code-block:: text

   setup, ss, func   +1.171  u_fft.u_p5.carry_im[1] to u_fft.u_p5.out_im[9], both below u_fft_gate_tap_3
   hold,  ff, func   +0.093  smp_data[14] to u_capture.word_q[14], below core_clk_free_gate_tap_0

Against release 1.0, each figure measured the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (signoff-05)
     - version 2 with ECO trim
     - version 3 (signoff-06)
     - version 4 (signoff-08, chosen)
     - 1.1 target
   * - core_clk mean insertion, ss
     - 4.695 ns
     - 3.168 ns
     - 3.233 ns
     - 3.240 ns
     - at most 3.7 ns
   * - core_clk skew, ss
     - 0.418 ns (8.9%)
     - 0.381 ns (12.0%)
     - 0.332 ns (10.3%)
     - 0.296 ns (9.1%)
     - at most 0.35 ns
   * - core_clk skew, ff
     - 0.149 ns (8.7%)
     - 0.155 ns (13.3%)
     - 0.116 ns (9.7%)
     - 0.104 ns (8.7%)
     - share not above ss
   * - clock power, typical
     - 14.40 mW
     - 15.76 mW
     - 15.76 mW
     - 15.76 mW
     - at most 15.5 mW
   * - clock-pin slew, typical
     - 117.5 ps
     - 108.2 ps
     - 108.2 ps
     - 108.2 ps
     - under 150 ps
   * - setup slack, ss, func
     - +1.088 ns
     - +1.050 ns
     - +1.170 ns
     - +1.171 ns
     - at least +1.088 ns
   * - hold at ff; hold buffers
     - +0.084 ns; 0.44%
     - +0.107 ns; 0.73%
     - +0.091 ns; 0.57%
     - +0.093 ns; 0.57%
     - met; at most 1%

Clock power
-----------

Clock power stays 0.26 mW over its target in every version. The trunk, the
taps and the gates add 1.84 mW, and the builder's upper levels save 0.99 mW
against 1.0, but the leaves grow by 84 buffers, because each region is
clustered on its own and clusters are cut at region edges. Four changes aimed
at it each broke another target, judged with the clock check on the extracted
layout. The first three ran before the ECO's size trim existed.

.. list-table::
   :header-rows: 1

   * - Change
     - Skew, ss
     - Other
   * - clkbuf_4 leaf buffers, half the clkbuf_8's internal power
     - 0.350 ns
     - the ECO's hold repair on extracted wires added 605 buffers, 1.34%
       of the cell area
   * - larger leaf clusters (28 registers within 80 um; 32 within 90 um)
     - 0.530 ns; 0.360 ns
     - setup +0.933 and +1.001 ns before the ECO
   * - larger regions (1,200 sinks within 900 um; 1,000 within 800 um)
     - 0.384 ns; 0.385 ns
     - fast corner's share above the slow corner's in the first
   * - clkbuf_4 in the builder's levels above the leaves, with the ECO's
       size trim
     - 0.375 ns before the trim, 0.316 ns after a trim on the slow corner
       alone, 0.356 ns after the trim of version 4
     - clock power 14.80 mW, under the target, but the fast corner's skew
       share rose to 10.7% against 9.8% at ss after the first trim, and the
       trim that weighs the fast corner stopped above 0.35 ns

The miss stands in signoff/pending with this cause, and the release goes on
from version 4.

Failed and unchecked
--------------------

All runs of the table were built at 8 threads. Two earlier clkbuf_4 leaf
trials with the trim of version 2, at 6 threads, gave 0.61 and 0.63 ns. The
clock power of the first three changes of the table was not measured, since
each failed on skew or hold buffers first. The trim in the clock tree step
runs at the slow corner only, and the fast corner is judged by the ECO's size
trim and the clock check. A trial of head resizing in place of the
out-and-back wire stuck in its loop (its rounds resized nothing and held the
taps back) and was not repaired. A trial that gave the clock tree step's
estimates the extraction rules of the slow corner reached 0.324 ns of skew
but a fast corner's share of 10.6% against 10.4%, and was not taken further.
The whole sign-off of version 3 is signoff-06 and of version 4 signoff-08.

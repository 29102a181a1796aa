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

The ECO's own trim was then dropped. It times its moved stages' new nets on
estimates until they are routed, so on two trial layouts it took the skew
from 0.36 to 0.42 ns and from 0.53 to 0.58 ns, and on a third it brought 478
hold buffers (1.16% of the cell area). The ECO instead repairs setup up to
+1.12 ns on extracted wires, which took the worst slack from +1.082 to
+1.170 ns with 403 small buffers and inverters and 104 resized cells.

Results
-------

From the clock check of the chosen layout (version 3), midway arrivals in
ns, registers only:

.. code-block:: text

   ss_100C_1v60   core_clk 7571 registers  mean 3.233  3.077 to 3.409  skew 0.332  10.3 %
                  free  687  3.194   fft 3909  3.223   accum 2975  3.254
                  taps from 3.098 (core_clk_free_gate_tap_1) to 3.357 (core_clk_free_gate_tap_0)
                  SRAM clock pins 12  3.090 to 3.346
                  port registers -0.087 to +0.171 round the mean, against 0.500
                  narrowest high phase 45.6 % at u_fft.u_delay1024.u_macro/clk1
   ff_n40C_1v95   core_clk 7571 registers  mean 1.193  1.134 to 1.250  skew 0.116   9.7 %
   CLOCK PASS

By tap, at both corners (the SRAM clock pins on their own line):

.. list-table:: Arrival by tap, midway, ns (signoff-06 layout)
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
     - 3.098 (3.077 to 3.114)
     - 1.144 (1.134 to 1.151)
   * - u_accum_gate_tap_0
     - 724
     - 3.241 (3.225 to 3.253)
     - 1.192 (1.185 to 1.196)
   * - u_accum_gate_tap_1
     - 725
     - 3.294 (3.279 to 3.310)
     - 1.214 (1.209 to 1.218)
   * - u_accum_gate_tap_2
     - 724
     - 3.281 (3.268 to 3.289)
     - 1.212 (1.207 to 1.216)
   * - u_accum_gate_tap_3
     - 621
     - 3.222 (3.150 to 3.248)
     - 1.185 (1.158 to 1.194)
   * - u_accum_gate_tap_4
     - 181
     - 3.147 (3.112 to 3.152)
     - 1.164 (1.149 to 1.167)
   * - u_fft_gate_tap_0
     - 388
     - 3.250 (3.212 to 3.282)
     - 1.194 (1.181 to 1.210)
   * - u_fft_gate_tap_1
     - 368
     - 3.140 (3.114 to 3.152)
     - 1.158 (1.147 to 1.164)
   * - u_fft_gate_tap_2
     - 462
     - 3.180 (3.150 to 3.202)
     - 1.186 (1.174 to 1.192)
   * - u_fft_gate_tap_3
     - 461
     - 3.225 (3.186 to 3.242)
     - 1.201 (1.183 to 1.207)
   * - u_fft_gate_tap_4
     - 557
     - 3.280 (3.265 to 3.301)
     - 1.214 (1.207 to 1.219)
   * - u_fft_gate_tap_5
     - 558
     - 3.206 (3.190 to 3.237)
     - 1.179 (1.173 to 1.185)
   * - u_fft_gate_tap_6
     - 557
     - 3.276 (3.260 to 3.288)
     - 1.210 (1.199 to 1.214)
   * - u_fft_gate_tap_7
     - 558
     - 3.199 (3.190 to 3.212)
     - 1.177 (1.173 to 1.183)
   * - SRAM clock pins (core_clk)
     - 12
     - 3.199 (3.090 to 3.346)
     - 1.179 (1.134 to 1.225)

Clock power on sign-off's workload run at the typical corner, split by part
of the tree from its instance table:

.. list-table::
   :header-rows: 1

   * - Part
     - 1.0 (signoff-05)
     - version 2
     - version 3
   * - root and gates
     - 0.02 mW
     - 0.07 mW
     - 0.07 mW
   * - heads, second and third stages
     - -
     - 1.11 mW
     - 1.11 mW
   * - taps
     - -
     - 0.66 mW
     - 0.66 mW
   * - builder's upper levels
     - 3.68 mW (203 cells)
     - 2.70 mW (142)
     - 2.69 mW (142)
   * - builder's leaves
     - 10.09 mW (566 cells)
     - 10.65 mW (650)
     - 10.65 mW (650)
   * - host_clk's tree
     - 0.61 mW
     - 0.57 mW
     - 0.57 mW
   * - total
     - 14.40 mW
     - 15.76 mW
     - 15.76 mW

The worst paths at sign-off's corners (version 3, quick sign-off of slack,
clocks, power, electrical and routing, all passed but the power goal):

.. code-block:: text

   setup, ss, func   +1.170  u_fft.u_p5.carry_im[1] to u_fft.u_p5.out_im[9], both below u_fft_gate_tap_3
   hold,  ff, func   +0.091  smp_data[14] to u_capture.word_q[14], below core_clk_free_gate_tap_0

Against release 1.0, each figure measured the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (signoff-05)
     - version 2 with ECO trim
     - version 3 (chosen)
     - 1.1 target
   * - core_clk mean insertion, ss
     - 4.695 ns
     - 3.168 ns
     - 3.233 ns
     - at most 3.7 ns
   * - core_clk skew, ss
     - 0.418 ns (8.9%)
     - 0.381 ns (12.0%)
     - 0.332 ns (10.3%)
     - at most 0.35 ns
   * - core_clk skew, ff
     - 0.149 ns (8.7%)
     - 0.155 ns (13.3%)
     - 0.116 ns (9.7%)
     - share not above ss
   * - clock power, typical
     - 14.40 mW
     - 15.76 mW
     - 15.76 mW
     - at most 15.5 mW
   * - clock-pin slew, typical
     - 117.5 ps
     - 108.2 ps
     - 108.2 ps
     - under 150 ps
   * - setup slack, ss, func
     - +1.088 ns
     - +1.050 ns
     - +1.170 ns
     - at least +1.088 ns
   * - hold at ff; hold buffers
     - +0.084 ns; 0.44%
     - +0.107 ns; 0.73%
     - +0.091 ns; 0.57%
     - met; at most 1%

Clock power
-----------

Clock power stays 0.26 mW over its target. The trunk, the taps and the gates
add 1.84 mW, and the builder's upper levels save 0.99 mW against 1.0, but the
leaves grow by 84 buffers, because each region is clustered on its own and
clusters are cut at region edges. Three changes aimed at it each broke
another target, judged with the clock check on the extracted layout:

.. list-table::
   :header-rows: 1

   * - Change on version 3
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

The miss stands in signoff/pending with this cause, and the release goes on
from version 3.

Failed and unchecked
--------------------

All runs of the table were built at 8 threads. Two earlier clkbuf_4 trials
with the trim of version 2, at 6 threads, gave 0.61 and 0.63 ns. Their clock power was
not measured, since each failed on skew or hold buffers first. The trim runs
at the slow corner only, and the fast corner is judged only by the clock
check. The trial of head resizing in place of the out-and-back wire stuck in
its loop (its rounds resized nothing and held the taps back), and was not
repaired. Whole sign-off of the chosen layout is signoff-06.

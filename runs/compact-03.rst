Floorplan candidates of the compact derivative
==============================================

Release 3.0 missed its insertion, skew, power and clock power goals on a
floorplan that spread the FFT's flop stages over the south band, the channel
and the north gap and put the slot ring 2.8 mm from the clock pin. Here we
took three floorplans of the same netlist through placement, the tree and
global routing on 3.0's outline, compared them at global routing, and sent
the best to detailed routing. Every candidate ran at four threads in a folder
of its own (``make compact-groute COMPACT_CANDIDATE=X
COMPACT_DIR=build/compact_X NUM_CORES=4``); the chosen one was then built at
the default eight threads in build/compact, which gave the same placement
database byte for byte and the same tree.

Each candidate was measured by ``make compare-candidate`` (the report script
compact/candidate_report.tcl) on its global-routed database, and release 3.0's
own global-routed database was measured the same way as the reference. Power
is estimated at typical with the workload's activity that sign-off wrote for
3.0's final layout, applied to the synthesized netlist's pins alone, and
scaled by 3.0's sign-off figure over the same estimate on 3.0's database
(94.24 over 68.51 mW, clock 11.47 over 12.45 mW). Density before repair comes
from ``make compare-density COMPARE_STAGE=3_3_place_gp``.

The candidates
--------------

The SRAMs read on port 1 (dout1 on the north face in R0) and write on port 0
(din0 on the south face), so MX turns the read port south. The capture RAMs
use port 0 alone and stay R0 in every candidate, with their port facing the
channel.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Candidate
     - Rows, west to east
     - Idea
   * - A
     - north: u_ram0, u_ram1, u_delay1024 (MX); middle: u_delay512,
       u_delay256, u_delay128 (MX), u_accum.u_ram (R0)
     - 3.0's rows, the peak detector fenced in the south band beside the
       result pins, no register east of the north row
   * - B
     - north as A; middle: u_accum.u_ram, u_delay128, u_delay256, u_delay512
       (all MX)
     - the data runs east along the north row and back west along the middle
       row; the accumulator RAM reads into the south band above the clock
       and result pins, the flop stages 5 to 11 sit under u_delay128's read
       port between the result registers and the register file
   * - C
     - north: u_accum.u_ram (MX), u_ram0, u_ram1; middle: u_delay128,
       u_delay256, u_delay512, u_delay1024 (all MX)
     - the four delays in one row running west towards the clock pin, so
       that the flop stages start at the core's west edge

Before each run the floorplan script derives the regions along the data flow
and the cells that each must hold, and prints them. A unit's fence holds its
named cells and the logic behind them alone, is sized for them at 42% (40%
for the register file, which the port buffers and the sequencer join), and is
released before the spares, so that repair and the tree may use its room.

.. code-block:: text

   B  [INFO FLW-0933] South band 243.12 um high below the middle row's keep-out, 0.605 mm2.
   B  [INFO FLW-0936] register_file: 912 cells, 23807 um2 with scan flops, fenced in (2018.94, 5.44) to (2264.12, 248.56), 40% full.
   B  [INFO FLW-0936] flop_stages: 6207 cells, 104075 um2 with scan flops, fenced in (581.90, 5.44) to (1601.26, 248.56), 42% full.
   A  [INFO FLW-0936] peak_detector: 3556 cells, 101596 um2 with scan flops, fenced in (581.90, 5.44) to (1576.88, 248.56), 42% full.
   C  [INFO FLW-0936] flop_stages: 6207 cells, 104075 um2 with scan flops, fenced in (10.12, 5.44) to (1081.92, 253.14), 42% full.

In C the flop stages, the peak detector and the register file did not fit in
the south band at 42%: the peak detector's fence ran to x = 2,058 um, into the
register file's at 2,024 um (FLW-0948). C's peak detector was therefore left
unfenced, as B's is. At 45% in a first round both B and C took the band's
full length with the flop stages and the peak detector, and the register file
went to the channel, far from its pins.

Side by side at global routing
------------------------------

The three candidates with the final scripts (A and C rerun after B's last
change), against release 3.0 at the same stage:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14 10

   * - Figure (bar)
     - 3.0
     - A
     - B
     - C
     - bar met by
   * - mean register arrival, ss (3.6 ns)
     - 4.144
     - 3.725
     - **3.139**
     - 3.631
     - B
   * - latest less earliest, ss (0.30 ns)
     - 0.396
     - 0.460
     - **0.218**
     - 0.402
     - B
   * - skew over insertion, ss / ff (ff not above ss)
     - 9.6 / 9.0%
     - 12.4 / 10.5%
     - 7.0 / 7.8%
     - 11.1 / 8.0%
     - A, C
   * - power scaled (92.0 mW)
     - 94.24
     - 92.94
     - **90.45**
     - 93.09
     - B
   * - clock power scaled (11.0 mW)
     - 11.47
     - 10.85
     - **9.83**
     - 10.99
     - A, B, C
   * - FFT data power by its wire (mW)
     - 1.44
     - 1.34
     - 1.22
     - 1.32
     -
   * - wire at global routing (m)
     - 2.253
     - 2.043
     - 1.959
     - 2.048
     -
   * - tracks over the router's adjusted capacity (none)
     - 1,267
     - 2
     - 8
     - 13
     - none; no edge short of tracks in any
   * - worst region placed / after the tree's repair (45 / 50%)
     - 54.2% after
     - 43.7 / 45.6%
     - 43.2 / 45.0%
     - 43.8 / 45.9%
     - A, B, C
   * - negative endpoints placed
     - 0
     - 0
     - 0
     - 0
     - all
   * - logic cells beyond 150 um of a spare cluster
     - 0
     - 0
     - 0
     - 37 (392.5 um)
     - A, B
   * - farthest group, mean distance from the clock pin
     - u_peak, 2,824 um
     - u_fft stage 9, 2,300 um
     - u_fft stage 1, 2,380 um
     - u_fft stage 1, 2,204 um
     -

B is the best candidate and went on to detailed routing. It misses two bars
at global routing: the fast corner's share of its spread is 7.8% against the
slow corner's 7.0%, and 8 tracks exceed the router's adjusted capacity on a
few edges that keep real tracks free. The ECO stage's trim, judged on routed
wires, brings the fast corner's share under the slow corner's (below). What
limits B is its stage 1: u_delay1024 stays at the north row's east end, so
stage 1's registers lie in the channel's east end, 2,380 um from the clock pin
on average. A draws more wire than B because its accumulator loop and flop
stages lie at the die's east end while the peak detector fills the band's
west half; C's accumulator RAM in the north row sends its write data, the
ring's reads and the squares through the channel, and its spares leave 37
cells out of reach.

B's register groups (``compare-candidate``, section 1):

.. code-block:: text

     group             registers                        bounding box         centroid  mean distance  max distance
     result registers         68      (510.6, 16.3) to (581.9, 89.8)    (544.8, 52.4)          123.0         180.7
     u_fft stage 05         1360     (621.0, 5.4) to (1422.3, 253.0)  (1034.6, 114.3)          674.7        1176.7
     u_fft stage 01          180  (1512.9, 680.0) to (2435.2, 769.8)  (2128.4, 726.3)         2380.4        2702.8
     u_peak                 2660      (10.1, 5.4) to (2331.3, 783.4)   (345.3, 389.6)          629.4        2026.7
     u_regs                  638    (2006.5, 5.4) to (2263.2, 247.5)  (2153.9, 124.0)         1803.6        2024.7

The peak detector, unfenced in B, wraps round u_accum.u_ram west of the
result pins: the south band from x = 10 to 560 um and the channel above the
accumulator RAM.

Loops and long wires of B
-------------------------

Each loop from a macro's dout1 round to its din0 is split at the registers it
passes; route lengths are global routes, slack is setup at ss through them.

.. code-block:: text

     wires                        nets  route um                          longest net  its um          slack
     read-add-write, whole         212     28918                              _11689_     987          1.421
     delay 1024 loop, whole         72      8621                              net1182     895          4.544
     delay 512 loop, whole          84     11571                              net2696     904          3.875
     delay 256 loop, whole         130     15497                              net3400     869          3.506
     delay 128 loop, whole         183     25647                              net2930    1049          3.699
     u_accum.read_data to u_peak    74      4485                              net3838     442          2.782
     smp_data to u_capture         106     36660                               net376     904          4.293
     u_delay1024 din0                8      6364                              net1182     895         10.034

The read-add-write keeps +1.42 ns (3.0 placed: +1.13 ns), the ring's read of
u_accum.read_data 4.5 mm against 7.3 mm in 3.0. Placed timing with ideal
clocks, scan flops, gates, OCV and uncertainty (``make compact-endpoints``):
no endpoint below 0, 43 below +1.5 ns, the worst in u_fft's twiddle pipeline.

Getting B's tree right
----------------------

B's first run had its taps at 3.69 to 3.81 ns after the trim. Each change
below was judged on the tree's own log (each tap's arrival before the trim)
and the candidate report, and rerun from the stage it changed:

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 10 10 10

   * - Run
     - Change and cause
     - mean ss (ns)
     - spread ss (ns)
     - power (mW)
     - wire (m)
   * - B
     - first run with the register file fenced under its pins
     - 3.733
     - 0.354
     - 90.94
     - 1.946
   * - B2
     - regions of at most 450 sinks, not 600: taps of 558 and 560 sinks
       needed a third builder level and came at 3.06 and 3.77 ns before the
       trim
     - 3.143
     - 0.282
     - 90.74
     - 1.973
   * - B3
     - the trim weights the fast corner 3 to 1 (its share was 11.0% against
       9.0%); spares planned 15 um inside the reach (3 cells were out of it)
     - 3.553
     - 0.292
     - 91.55
     - 1.965
   * - B5
     - fences drawn at 42% (the flop stages read 46.4% placed at 45%)
     - 3.949
     - 0.291
     - 91.96
     - 1.979
   * - B6
     - registers above the north row's lowest keep-out move into the channel
       after global placement (328): a tap of 156 sinks joined stage 1's
       channel region with sinks in the north row's side channels and SRAM
       clock pins 1 mm away, and came at 4.09 ns; tiny regions join the
       region with the nearest sink, never another tiny region
     - 3.649
     - 0.292
     - 91.16
     - 1.968
   * - B7
     - a tiny region joins a neighbour within the region span where it has
       one (u_fft_gate_tap_10 spanned 1,250 um)
     - 3.217
     - 0.378
     - 90.73
     - 1.964
   * - B10
     - each SRAM clock pin is a region of its own before the joins: a
       macro's pins on opposite faces had formed one tiny region of four
       pins that took a channel region's builder tree across the middle row
     - **3.139**
     - **0.218**
     - **90.45**
     - 1.959

Runs not kept: regions of at most 400 sinks (B4, 3.861 ns); a placement
density of 0.60 (3.374 ns, 170 to 197 tracks over capacity); the register
file's fence centred under its pins (B9: 2.105 m, 93.42 mW) or drawn over all
of the band under its pins at 15% (2.144 m, 93.35 mW), which pushed the FFT's
stages 2 to 4 and the sequencer from the band's east end into the channel.
The final scripts also give a clkbuf_8 leaf to any tap that the builder
leaves unbuffered with more than 8 sinks: B6's layout had a clkinv_8 tap
driving 32 registers over 433 um, 164.6 ps of clock-pin slew at typical
against the 150 ps limit. B10's tree has no such tap.

After the ECO stage
-------------------

B was routed and taken through the ECO stage in build/compact, which gave the
same placement and tree as B10. A record run of sign-off on B7's layout had
passed, but ``make compact-views`` failed there: the register port's inputs
were rebuffered beside the register file, reg_wdata's pins drove up to 490 um
of wire into a buf_2, and the ss model's port slacks strayed up to 33 ps from
the netlist's against the views' 20 ps. The ECO stage now gives every data
input whose first cell stands more than 100 um from its pin a buf_4 beside
the pin (48 of them, the sample bus's included), and the views pass. The trim
settled in two passes:

.. code-block:: text

   [INFO FLW-0982] Pass 1: skew 0.247 ns judged, 0.244 ns measured at the slow corner, 0.223 and 0.272 ns scaled from the fast; mean insertion 3.028 and 1.099 ns; worst hold slack 0.289 and 0.040 ns at ss and ff; ...
   [INFO FLW-0982] Pass 2: skew 0.241 ns judged, 0.242 ns measured at the slow corner, 0.227 and 0.227 ns scaled from the fast; mean insertion 3.020 and 1.097 ns; worst hold slack 0.294 and 0.060 ns at ss and ff; ...
   [INFO FLW-0984] Clock trim settled in pass 2.

Pass 1 shows the fault that the loop guards against: its trim judged 0.223
ns scaled from ff, and the routed, extracted layout read 0.272 ns. The ECO
record:

.. code-block:: text

                                           before     after
   setup slack ss_100C_1v60 (ns)            1.508     1.508
   hold slack ff_n40C_1v95 (ns)             0.060     0.060
   hold buffers (% of cell area)             0.00      0.00
   register skew ss_100C_1v60 (ns)          0.323     0.242
   skew scaled from ff_n40C_1v95 (ns)       0.258     0.227
   mean insertion ss_100C_1v60 (ns)         2.999     3.020

The floorplan check passes 143 of 143 on B's floorplan and placement, and
the grid sweep (``make compact-grid-sweep``) passes 8 of 8 row counts from
453 to 460 with B's floorplan. On A's
and C's databases it fails 11 and 14 items (rows, orientations, channels,
fences; C also registers in the north row's band), and on B's placement with
u_capture.abort_q moved to y = 1,230 um it fails the north gap and the north
row's band (141 passed, 2 failed). Sign-off's figures for this
layout are in signoff-23.

What was not measured
---------------------

Hold slack is not part of the candidate report; it was read after the ECO
stage alone. The power estimate takes 3.0's workload activity by pin name, so
nets that the layouts name differently get the timer's propagated activity.
The four-thread candidate runs and the eight-thread build gave the same
placement database (B7 and B10 against build/compact), which was checked by
checksum for those two only.

Trial placement and outline of the compact derivative
======================================================

The derivative's copy (``make compact-src``: release 1.2's files, both ECO
patches and compact/layout.patch) was synthesized and taken through
placement, the tree and global routing at eight threads on the trial
outline. The outline was then fixed as below, and every later run keeps it.

Synthesis and outline
---------------------

The copy's synthesized netlist equals release 1.4's (build/dropped/synth)
byte for byte: 21,757 cells, 8,023 of them registers, 300,886 um2 of
standard cells. On the floorplan database after the scan swap and the taps,
the floorplan check counts:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells after the scan swap
     - 352,050
   * - spare cells, 64 clusters (placed after global placement)
     - 4,885
   * - taps
     - 23,261
   * - macros
     - 1,629,026
   * - core, 457 rows by 5,407 sites
     - 3,091,714

That is 64.98% with the spares and 64.83% on the floorplan alone. 456 rows
would give 65.25% and 458 rows 64.71%, so 457 rows is the outline nearest
65%: die 2,507.84 by 1,253.92 um (3.145 mm2, under the 3.2 mm2 of the
limits), core (10.12, 5.44) to (2,497.34, 1,248.48). The flow prints the
derived figures and the floorplan check holds them (119 of 119 on the
placed design):

.. code-block:: text

   [INFO FLW-0930] Die 2507.84 x 1253.92 um, core (10.12, 5.44) to (2497.34, 1248.48), 2487.22 x 1243.04 um, 457 rows.
   [INFO FLW-0903] The north row needs 2061.50 um of 2487.22 um.
   [INFO FLW-0903] The middle row needs 2422.44 um of 2487.22 um.
   [INFO FLW-0931] North row top at 1222.10 um, bottom at 775.64 um, east end at 2011.62 um, north gap 26.38 um.
   [INFO FLW-0938] Channel west of u_accum.u_ram 124.40 um wide.
   [INFO FLW-0932] Middle row top at 704.60 um, bottom at 288.06 um; channel 71.04 um between the rows.
   [INFO FLW-0933] South band 277.62 um high below the middle row's keep-out, 0.691 mm2.
   [INFO FLW-0907] 197 pins on the south edge, 12.18 um apart.
   [INFO FLW-0936] peak_detector: 3556 cells, 101596 um2 with scan flops, fenced in (2071.84, 777.92) to (2497.34, 1248.48), 51% full.

The flow settings' derivation (flow/config.mk in the patch) counts the spares
at 4,946 um2, scaled from 52 clusters, and so gives 64.99%; the floorplan
check counts them from the cells' LEF. The floorplan check fails on a wrong
outline: with the settings of a 470-row
outline it fails the die setting, the die area (3.324 mm2), the row count,
the utilization (61.41%), the sizing (469 rows nearest) and the north gap;
with a die that is not 2:1 it fails the aspect, the die, the area and the
utilization; at 456 rows it fails the sizing, since 457 lies nearer 65%.

Density, congestion and wires
-----------------------------

Cell density by band after the tree and its repair (4_cts), standard cells
over the band's free area:

.. list-table::
   :header-rows: 1

   * - Band
     - Cells
     - Density
   * - south band, under the middle row
     - 13,873
     - 26.9%
   * - channel between the rows
     - 5,768
     - 39.0%
   * - north-east region, the peak detector
     - 4,532
     - 54.4%

The south band stays far under its 50% bar. The register file lies under its
pins: u_regs' 638 cells span x = 1,413 to 2,187 um (median 1,990 um, pins
1,302 to 2,228 um) and y up to 292 um. Of the peak detector's 2,728
registers, 2,660 lie in its region and the other 68 are the result registers
in their fence beside res_ready.

Global routing keeps no edge with more wires than tracks, and the pins along
the south edge get their wires without a congested edge. Against the router's
adjusted capacity (met1 and met2 reduced by 35%, met3 and met4 by 10%), the
edges over it crowd the channel mouths:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over adjusted capacity
     - Where
   * - 60 um channel west of u_accum.u_ram
     - 965, by 1,661 tracks
     - that channel and its mouth, x = 1,800 to 2,000 um, where the wires
       between the south band and the peak detector pass
   * - fence holding FFT stages 2 to 11 and the accumulator in the south band
     - 2,801, of which 721 short of tracks
     - the same channel; withdrawn
   * - that fence widened over the middle row and the channel
     - global routing failed inside the tree's trim
     - withdrawn
   * - spare width given to the channel west of u_accum.u_ram (124.4 um)
     - 2,874, by 5,558 tracks, none short of tracks
     - the channel between u_delay512 and u_delay256 and the channel
       between the rows at x = 800 to 1,000 and 1,400 to 2,200 um

The last row is the floorplan that went on to detailed routing. There the
channel between the rows proved too narrow for its wires and was widened to
100 um within the same outline (compact-02).

Placed timing at the slow corner with ideal clocks, scan flops, clock gates,
OCV and uncertainty (``make compact-endpoints``): no endpoint below 0 and 111
below +1.5 ns, the worst +0.223 ns into u_fft.u_p5.out_re. The long wires of
the plan, with their worst placed slack:

.. list-table::
   :header-rows: 1

   * - Wire
     - Worst slack (ns)
     - Ends
   * - sample bus, pins to the capture registers
     - +5.318
     - smp_data[2] to u_capture.word_q[2] at (154, 774)
   * - capture write data into din0
     - +8.244
     - from (250, 235) to u_ram1 din0, 1,360 um
   * - u_delay1024's write side through the north gap
     - +9.755
     - u_s1_ring.write_address at (1,663, 1,236) to addr0
   * - stage 1's read from u_delay1024
     - +4.187
     - dout1 to u_fft.s1_delay_out, 341 um
   * - write data into the middle row's delays
     - +9.811 to +10.150
     - 433 to 474 um each
   * - accumulator read data from dout1
     - +4.050
     - dout1 to u_accum.read_data in the channel, 277 um
   * - accumulator write into din0
     - +1.133
     - u_accum.read_data to din0, 582 um
   * - register port inputs and outputs
     - +8.910 and +8.747
     - against the 9.0 ns budgets

Power grid
----------

``make compact-grid-sweep`` builds the floorplan and grid at every row count
from 453 to 460 (66% to 64%) and holds met5 to its spacing with a VDD and a
VSS strap serving the strip above the north row. The derivative's grid
script passes at all eight. Release 1.4's script (GRID_PDN=flow/pdn.tcl)
fails at 453 to 457 rows, 455 among them, and passes at 458 to 460:

.. code-block:: text

   rows 455: FAIL, strip 1227.10-1243.04, met5 in strip: VSS 1236.87-1240.07, VSS 1227.84-1231.04; no VDD strap in the strip joined to met4 and out to the die edges
   rows 457: FAIL, strip 1227.10-1248.48, met5 in strip: VDD 1234.36-1235.95 short of the die edges, VSS 1239.59-1242.79, VSS 1227.84-1231.04; no VDD strap ...
   rows 457: pass, strip 1227.10-1248.48, met5 in strip: VDD 1239.06-1242.26, VSS 1227.84-1231.04

A row that does not fit stops the floorplan script rather than moving a
macro to the other row: at 440 rows (``make compact-grid-sweep
GRID_ROWS=440``) it ends with ``[ERROR FLW-0902] The middle row needs 2422.44
um, the core is 2394.76 um wide.``

The router's grid builder drops a met5 strap that comes closer than one met5
pitch (3.4 um) to a strap of the other net and puts a short one in its
place, so the old pair does not short but leaves the strip's VDD without a
supply pin.

Spares
------

The greedy cover with repair needs 60 clusters to bring every logic cell
within 150 um (straight distance to a cluster's centre, planned 5 um short)
on this floorplan, 58 without the 5 um; 52 left between 7 and 23 cells out
of reach. The derivative therefore has 64 clusters, 640 spares, the last
four where logic is densest: 28 in the south band, 10 in the channel, 9 in
the peak detector's region, 13 beside the macro rows and 4 in the north gap,
worst reach 145.3 um.

Clock tree
----------

The tree script builds the same structure as release 1.4, but the slot ring
now lies in the north-east corner, about 2.8 mm of wire from the root at the
clock pin (x = 474 um on the south edge), while the result registers stand
beside it. Five changes were tried at the tree, each judged by the taps'
arrivals at ss on global routes before the trim (FLW-0961):

.. list-table::
   :header-rows: 1

   * - Change
     - Latest taps (ns)
     - Kept
   * - release 1.4's script with the grade's mends, bank copies of 700
     - slot ring 4.00 to 4.44
     - no
   * - regions east of a row's last macro parted from the row's band,
       copies of at most 250 to 350 registers
     - 3.90 to 4.46
     - yes (the parting)
   * - bank copies on sdlclkp_4, a copy of the search gate for the ring's
       trunks
     - 3.66 to 4.17
     - no
   * - gates at the centre of the registers with a relay from the root
     - 4.46 to 5.04
     - no
   * - bank gates beside the root with trunks of their own
     - ring 3.93 to 4.30, one FFT region 4.62
     - yes

The trim then aligns every tap to about 4.6 ns, so the insertion stays about
0.9 ns over the 3.7 ns target; compact-02 has the extracted figure.

Picture of the trial after the tree: runs/compact-01.png.

Not run here: sign-off, the benches and the views, which compact-02 and the
sign-off runs take.

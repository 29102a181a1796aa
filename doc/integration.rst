Valga-ACQ integration notes
===========================

Valga-ACQ is a hard block of 2,986.56 um by 1,493.28 um (signoff-04) with one
supply, two clocks and all of its 197 signal pins on the south edge. It takes
2-bit samples from the front-end packer on the sample bus, is programmed by
the host through the register port, and sends fourteen 64-bit records per
search on the result stream. The behaviour at every port and register is
defined in the Valga-ACQ interface specification. These notes give what the
chip needs around the block.

Front end and frequency plan
----------------------------

The front end samples the GLONASS L1 band as real 2-bit samples at
fs = 16.384 Msps, and the packer sends sixteen of them per 32-bit word,
earliest in bits 1:0, coded 00 = +1, 01 = +3, 10 = -1, 11 = -3. This format
is the block's definition, so the packer must be built or set to send exactly
it: a reversed sample order or another code loses every acquisition. It must place
1,602 MHz at fs/4 + 140.625 kHz at the sampler, as the interface
specification's frequency plan requires. With low-side mixing that is an IF
of 4.236625 MHz, for example from an LO at 1,597.763375 MHz. Channel c then
lies at 4.236625 + 0.5625 c MHz, from 0.299125 MHz (c = -7) to 7.611625 MHz
(c = +6), all below fs/2.

The placement matters for two reasons. The block's fs/4 mix leaves an image
of every satellite, as little as 1.0 dB down (channel -7), and this
placement puts every image 281.25 kHz from the nearest channel, far outside
any window. The reset values of START0 to START13 also assume it, centring
slot n's window on channel n - 7 with no Doppler. A front end that places 1,602 MHz at another point that
the specification's modulo 281.25 kHz rule allows, or that inverts the
spectrum, still keeps the images clear, but it moves every channel, and the
host must then write START0 to START13 to match.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Notes
   * - core_clk
     - 81.92 MHz (12.207 ns); 98.304 MHz (10.172 ns) for the release 2.0 grade
     - the packer's clock, five times fs; six times fs for the grade
     - the sample bus and the result stream are synchronous to it
   * - host_clk
     - 50 MHz (20.0 ns)
     - the host
     - any phase and source, asynchronous to core_clk
   * - both, scan mode
     - 20 MHz (50 ns)
     - tester
     - shift only

The packer delivers one word every 80 core_clk cycles, and the capture also
takes words back to back, so the packer may burst. The block was closed with a
setup uncertainty of 0.37 ns on core_clk and 0.60 ns on host_clk and a hold
uncertainty of 0.05 ns on both, and the chip's clocks must stay within those
figures at the block's pins.

The block's clock insertion delay to its port registers is part of its
Liberty views, and the chip's tree must balance the packer's and the host's
registers against it. The mean arrival at the block's registers, measured as
sign-off measures it (midway between early and late, SRAMs and gates left
out), is:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss 1.60 V 100 C
     - tt 1.80 V 25 C
     - ff 1.95 V -40 C
   * - core_clk, release 2.0 grade
     - 3.65 ns
     - 2.01 ns
     - 1.34 ns
   * - core_clk, release 1.2
     - 3.44 ns
     - 1.90 ns
     - 1.26 ns
   * - core_clk, release 1.1
     - 3.24 ns
     - 1.79 ns
     - 1.20 ns
   * - core_clk, release 1.0
     - 4.69 ns
     - 2.58 ns
     - 1.70 ns
   * - host_clk, release 2.0 grade
     - 1.90 ns
     - 1.04 ns
     - 0.69 ns
   * - host_clk, release 1.2
     - 2.03 ns
     - 1.12 ns
     - 0.74 ns
   * - host_clk, releases 1.0 and 1.1
     - 1.97 ns
     - 1.09 ns
     - 0.72 ns

In release 1.2 the core_clk registers lie within 0.27 ns of each other at ss
(0.10 ns at ff), and the port registers within 0.10 ns of the mean at ss and
within 0.05 ns at tt and ff (signoff-10). Two clock gates inside idle the FFT
and the accumulator between searches, so the core_clk load drops when no
search runs, and a third gate, always enabled, heads the free registers so
that all three branches track each other across the corners. The interface
specification (Clock gating) gives when the two gates open and close. Since
release 1.2 more gates stop the clock of register banks that hold: the peak
detector's slot ring, the core's copies of the configuration and the register
file's configuration registers. They follow the registers' own load enables,
so nothing changes at the ports.

Resets
------

core_rst_n and host_rst_n are active low, asserted asynchronously and released
inside through a two-flop synchronizer on their own clock. Either can be
asserted alone or with the other, in any order and at any time. The minimum
length is 200 ns (ten host_clk cycles), and both clocks must run during it.

The length comes from the handshakes between the clocks. A reset of one side
must be seen on the other clock, up to three cycles through a two-flop
synchronizer, and the other side's cleared state seen back, three cycles of
the first clock. That is 3 x 12.2 + 3 x 20 = 97 ns, and 200 ns is twice that.

A core reset stops a capture or search and clears SNAPSHOT, DONE and PROGRESS
but keeps the host registers. A host reset returns every register to its reset
value but lets a running capture or search finish. While the core domain is in
reset, STATUS reads CORE_RESET and nothing else, and a command written then is
dropped, so the host should wait for CORE_RESET to clear before its first
command. The host copy of the status is current within about ten host_clk
cycles after either reset ends. In scan mode (test_mode = 1) the synchronizers
are bypassed and the reset pins drive the flops directly.

Port timing
-----------

Each budget is the time allowed outside the block, measured from the mean
arrival of the clock at the block's port registers. The chip's own timing must
therefore add the block's clock insertion delay, which the Liberty views
carry. The budgets apply to both directions of each interface. They assume a
buf_2 driving each input and 20 fF on each output, as the specification's
limits do.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside (ns)
     - Inside (ns)
     - Notes
   * - sample bus
     - core_clk
     - 4.9
     - 6.94
     - registers at the pins, smp_ready included
   * - result stream
     - core_clk
     - 6.1
     - 5.74
     - res_valid and res_data registered at the pins
   * - res_ready
     - core_clk
     - 6.1
     - 5.74
     - drives the load enable of the 65 result registers through a buffer
       tree and mux, slack 2.13 ns placed (place-01) and 1.84 ns routed at
       the slow corner (signoff-04)
   * - register port
     - host_clk
     - 9.0
     - 10.4
     - registers at the pins
   * - every port, scan mode
     - both at 50 ns
     - 10.0
     - 39.6 (core_clk), 39.4 (host_clk)
     - shift only

The inside figure is the period less the outside budget and the setup
uncertainty (0.37 ns on core_clk, 0.60 ns on host_clk). res_ready is the only
input that does not land on a register at its pin, because a valid/ready
source must see an acceptance in the cycle that it happens.

Scan
----

The block is full scan with eight chains, scan_in[k] to scan_out[k]. Chains 0
to 6 run on core_clk and chain 7 on host_clk, so no chain crosses a clock
domain. Chains 0 to 6 hold 1,081 or 1,082 flops each and chain 7 holds 432,
8,003 in all, and the project's scan flush shifts all eight on the routed netlist
with no mismatch (signoff-10). The SRAMs are in no chain.

A shift goes as follows:

1. Hold test_mode high for the whole test. It opens the search gates and
   the gates of the core's register banks through their test enable, and
   scan_en opens those of the register file during shift. test_mode also
   bypasses the reset synchronizers, so core_rst_n and host_rst_n reach the
   flops directly and must be held high (inactive) during shift.
2. Set scan_en high, then run both clocks at 20 MHz (50 ns) for as many
   cycles as the longest chain, 1,082.
3. Drive scan_in[k] and sample scan_out[k] 10 ns or less from each clock
   edge, the shift budget of every port in scan mode. scan_out is the last
   flop of its chain gated by scan_en, so it reads 0 while scan_en is low.
4. For a capture cycle, set scan_en low for one clock with test_mode still
   high, then shift again.

Only shift is a signed-off mode. Capture cycles share the functional setup
paths at the longer period, but hold in capture is not checked, so captures
should be applied at the shift frequency. ``make own-checks`` flushes every
chain on the routed netlist (scan_flush).

Programming a search
--------------------

A full search of a fresh snapshot goes as follows:

1. Release both resets and wait until STATUS shows CORE_RESET clear. Read ID
   (0x5641_4303 for release 1.4, revision 3) to check the block.
2. Write FIRST and COUNT. The reset values (0 and 1,021) search all 1,022
   code phases. To search phases 200 to 299, write FIRST = 200 and
   COUNT = 99.
3. Write START0 to START13 if the front end's placement or the expected
   Doppler differs from the reset plan.
4. Write CTRL = 0x3 (CAPTURE and SEARCH). BUSY reads 1 from the first read
   after the write.
5. The capture stores the next 1,024 words from the packer, 1.0 ms at the
   packer's rate, and the search follows at once.
6. Each hypothesis takes 8,192 core_clk cycles, exactly 100 us, so the search
   takes (COUNT + 1) x 100 us plus its latency, 102.2 ms for a full search.
   PROGRESS counts the completed hypotheses.
7. At the end the block sends fourteen records, slot 0 first. The sink must
   accept all fourteen before the search counts as done.
8. BUSY clears and DONE is set once the fourteenth record has been taken.

To search the same snapshot again, for example with other START values,
write CTRL = 0x2. A command written during a capture or search is dropped, and
register writes made during a search take effect at the next command. Once
BUSY reads 0 after a command, DROPPED tells whether that command was taken
(0) or dropped (1). This matters for a command written near the end of an
operation, which is taken or dropped by a race that BUSY cannot show.

To stop a capture or a search, write CTRL = 0x4 (ABORT). Once BUSY reads 0,
within 2 us, ABORTED tells whether the abort took effect. An abort that
arrives after the first record has been offered is ignored, so the fourteen
records still come and DONE is set. The snapshot is kept unless the abort
stopped its capture (SNAPSHOT then reads 0). The next command can be written
right after the abort. It is taken if the abort took effect, and dropped, with
DROPPED set, if the abort was ignored and the records are still going out.
Release 1.2 and earlier (revision 1) have no abort, and only core_rst_n stops
a search there.

Pins
----

All 197 signal pins are on the south edge on met2, each a 0.14 by 0.49 um
shape that touches the edge, west to east in this order with bits ascending.
There are no pins on the other edges. The abstract gives every position, and
the pitch within a group is 14.72 um (signoff-04 layout, views-01).

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Count
     - x range (um)
   * - sample bus
     - smp_valid, smp_ready, smp_data[0] to smp_data[31]
     - 34
     - 59.96 to 542.64
   * - core clock and reset
     - core_clk, core_rst_n
     - 2
     - 557.22 to 572.08
   * - result stream
     - res_valid, res_ready, res_data[0] to res_data[63]
     - 66
     - 586.66 to 1,537.16
   * - register port
     - reg_req, reg_we, reg_addr[0] to reg_addr[7], reg_wdata[0] to
       reg_wdata[31], reg_ack, reg_rdata[0] to reg_rdata[31]
     - 75
     - 1,551.74 to 2,634.26
   * - host clock and reset
     - host_clk, host_rst_n
     - 2
     - 2,648.84 to 2,663.24
   * - test
     - test_mode, scan_en, scan_in[0] to scan_in[7], scan_out[0] to
       scan_out[7]
     - 18
     - 2,677.82 to 2,926.82

The block's routing uses met1 to met4 over its whole area and met5 for its
supply straps, so chip signals must route around it. Its abstract obstructs
every layer over the outline except 0.28 um around each met2 pin and 1.6 um
around each met5 strap (views-01).

Power
-----

The block has one supply, VDD and VSS, at 1.80 V nominal (1.60 V at the slow
corner and 1.95 V at the fast corner). Its supply pins are its met5 straps,
3.2 um wide, each running the full width of the block from its west to its
east edge. There are 14 VDD and 15 VSS straps. From the south edge the VSS
straps are centred at 32.64 um and every 108.8 um after it up to 1,447.04 um,
and the VDD straps 54.4 um above each of them up to 1,392.64 um. A last pair,
VDD at 1,474.82 um and VSS at 1,481.62 um, serves the rows above the capture
RAMs. The chip grid must join every strap at both its west and east ends. The
SRAMs' vccd1 and vssd1 are tied to VDD and VSS inside.

During a search the block draws 92.4 mW at the typical corner on the
workload run (signoff-10), in these groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 (signoff-10)
     - Release 1.1 (signoff-08)
   * - clock tree
     - 11.14 mW
     - 15.76 mW
   * - registers
     - 21.74 mW
     - 34.31 mW
   * - other logic
     - 9.97 mW
     - 10.31 mW
   * - SRAMs
     - 49.54 mW
     - 49.54 mW
   * - total
     - 92.39 mW
     - 109.92 mW

The SRAMs' part rests on their typical Liberty and the specification's
estimate of 4 mW each, so it, the total and the drop below are estimates. The
block's static IR drop, fed at both ends of every strap, is 12.1 mV, 0.67% of
the supply (signoff-10; 0.74% in release 1.1). The specification's limit of 3%
on each rail is shared between the block and the chip, because their drops
add, so the chip's own drop up to the strap ends may take up to 2.33% (37 mV
of 1.60 V at the slow corner).

SRAM address pins
-----------------

The SRAMs' typical-only Liberty limits the transition at their address and
mask pins to 0.04 ns, measured from 10 to 90%, and its tables stop there. No
approved cell meets that at the slow corner, not even clkinv_8 into the bare
pin. Each switching address pin is therefore driven by its own clkinv_8 at the
pin behind a buf_8, and reads up to 0.0460 ns at the slow corner (signoff-10).
The 104 switching pins are listed for sign-off as macro pins that no cell can
drive within their limit, and are held to the block's transition limit of
1.0 ns instead. The SRAMs' timing at these pins is extrapolated from their
tables and is an estimate. The chip's own timing and checks of these pins
should take the same view. The mask pins are tied high.

Hand-off views
--------------

``make views`` builds every view from a clean checkout and writes them to
``build/views/``. The timing views and parasitics come in three corners,
named as in the cell library: ss_100C_1v60 with the maximum RC,
tt_025C_1v80 with the nominal RC and ff_n40C_1v95 with the minimum RC.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Check under ``make views``
   * - layout
     - valga_acq.gds
     - the layout that sign-off judges, pins copied to the drawing datatype
   * - abstract
     - valga_acq.lef
     - no pin under an obstruction of its layer (scripts/check_lef_pins.py),
       read back against the layout, and a trial top level routed to every
       pin with no violation
   * - timing
     - valga_acq_ss_100C_1v60.lib, valga_acq_tt_025C_1v80.lib,
       valga_acq_ff_n40C_1v95.lib
     - every port's slack within 20 ps of the netlist with parasitics
   * - timing, scan shift
     - valga_acq_scan_ss_100C_1v60.lib, valga_acq_scan_tt_025C_1v80.lib,
       valga_acq_scan_ff_n40C_1v95.lib
     - every port's slack within 20 ps of the netlist in scan mode
   * - netlist
     - valga_acq.v
     - no supply pins
   * - parasitics
     - valga_acq_ss_100C_1v60.spef, valga_acq_tt_025C_1v80.spef,
       valga_acq_ff_n40C_1v95.spef
     - read back on the netlist with every net annotated
   * - constraints
     - valga_acq.func.sdc, valga_acq.scan.sdc
     - self-contained, read in a plain SDC timer without a message, and every
       port's slack within 12 ps of the project's own constraints

The parasitics are extracted with the kit's rules of each corner exactly as
sign-off extracts them, and equal sign-off's own files (views-01, views-02,
views-03). The constraints resolve every port budget to a reference pin, the
clock pin of the register nearest the mean clock arrival at all three corners
at once, so each -max and -min is the specification's budget as it stands in
the table above. In release 1.2 no register lies near the mean at all three
corners, and the core_clk ports' slacks under the hand-off constraints differ
from sign-off's by 7, 10 and 11 ps at ss, tt and ff (views-03).
The timing views are written one corner to a session, from the functional
constraints without the input driving cell, so the chip's own drivers count
once. Their port figures agree with the netlist within 11 ps at ss, 8 ps at
tt and 5 ps at ff (views-03). They have no arcs on the test pins, because the
functional mode holds them, and none on reg_wdata[31:11], which nothing reads.
The two reset inputs are bounded by a delay that ignores clock latency, which
a timing view cannot express, so the views are optimistic there (views-01
gives the figures). Arcs through the SRAMs rest on their typical view and are
estimates.

The scan-shift views are written the same way from the scan constraints,
which hold scan_en and test_mode high. They carry the arcs of scan_in[7:0]
and scan_out[7:0] and none on scan_en and test_mode, so a chip cannot time
those pins' edges against the block from them. In shift the resets reach the
flops directly, so the scan views are optimistic on the resets by about the
clock insertion. Each library is named after its file, so the functional and
scan views of one corner can be read together, though both hold a cell named
valga_acq. The scan views agree with sign-off's scan-mode port timing within
18 ps at ss, 15 ps at tt and 13 ps at ff (views-03, signoff-10 layout). The hold
of res_ready is the exception. Sign-off's table hides its worst path behind the
peak detector's own paths to the result registers, so the table bounds it
from above, and the views lie 42 to 120 ps below that bound and equal the
netlist there within 1 ps.

``make views-signoff`` compares the views with the output of a sign-off run,
build/signoff/valga_acq_metal unless SIGNOFF_OUTPUT names another. ``make
fast-views-signoff`` and ``make compact-views-signoff`` take
FAST_SIGNOFF_OUTPUT and COMPACT_SIGNOFF_OUTPUT in the same way. The
parasitics must equal sign-off's within 0.1%, and no port slack of a scan view may lie
more than 32 ps above the least slack of the paths that start or end at that
port in sign-off's scan-mode endpoint table. That table holds only each
endpoint's worst path, so a view's slack below it is listed rather than
failed. The resets are left out, as above.

Approved cells
--------------

Every standard cell of the block comes from the approved subset of
sky130_fd_sc_hd. flow/dont_use.py derives the barred cells from the installed
Liberty, synthesis and every layout step use that list, and
``make own-check-approved_cells`` checks the synthesized netlist, the final
netlist and the final DEF against it again. The same check runs under
``make signoff`` with the other own scripts for every release, its log in
build/checks_metal/approved_cells.log for release 1.5 and in
build/fast/work/checks and build/compact/work/checks for releases 2.1 and
3.2.

Releases 1.5, 2.1 and 3.2
-------------------------

Releases 1.5, 2.1 and 3.2 replace releases 1.4, 2.0 and 3.1. In those, a
core reset that struck between the host seeing a status request and its
capture edge could give the host a mixture of the status word sent and the
reset word, which one STATUS read showed with CORE_RESET 0. The mended held
word loads only while the synchronized core reset is released, so a STATUS
read shows either the host's old copy or the word sent, as the interface
specification's Resets section states.

- Software: nothing changes. The register map, ID 0x5641_4303 (revision 3)
  and every latency are those of the releases replaced.
- Each is a metal-only change on its predecessor's spares: 1.5 on release
  1.3's layout with release 1.4's change (27 spares), 2.1 on release 2.0's
  and 3.2 on release 3.1's (2 spares each). No cell is added, removed,
  resized or moved, and only the mcon, metal (met1 to met4) and via (via to
  via3) masks and the metal fill differ; every base layer, via4 and met5 are
  unchanged (eco-04, fast-04, compact-04). The pins, the outline, the supply
  grid, the clock tree and the port budgets are those of the releases
  replaced.
- In scan mode the reset pin now also reaches the held word's load through
  the test bypass, bounded as the other reset paths are (12.0 ns, 10.0 ns on
  the grade).
- ``make views``, ``make fast-views`` and ``make compact-views`` build the
  hand-off views from the metal changes' layouts. Every view check passes on
  all three, and no port's smallest slack moves by more than 9 ps from the
  views of releases 1.4 and 2.0 (views-07).
- Releases 1.5 and 2.1 are commit 794b532 and release 3.2 is commit 2810254,
  with the same layout. All three are signed off under the release bars
  (signoff-28 for 1.5 and 2.1, signoff-29 for all three). On release 3.2
  the two spares that the mend connects drive loads; every other spare
  keeps its inputs on its cluster's ties and its outputs open.

The compact derivative, release 3.1
-----------------------------------

Release 3.1 is the lower-cost part: the same block in a smaller outline,
2,507.84 um by 1,253.92 um (3.145 mm2) in place of 2,986.56 um by 1,493.28 um
(4.46 mm2). Its outline is sized from 65% starting utilization, a target of
the derivative's own; releases 1.4 and 2.0 keep the specification's 46%
outline. It is a new layout of the 81.92 MHz part, so every mask is new.
Release 3.1 replaces release 3.0 (commit 3ada5f6), which has the same
outline, pins, supply pins, function and budgets but another floorplan, and
which was not signed off.

- Software and function: revision 3, ID 0x5641_4303, the RTL of release 1.4
  byte for byte, and every latency the same number of core_clk cycles.
- Clocks and budgets: core_clk 12.207 ns, host_clk 20 ns, scan shift 50 ns,
  the port budgets of 4.9, 6.1 and 9.0 ns from the mean clock arrival and the
  12.0 ns bound on the crossings, all as for release 1.4.
- Pins: unchanged from release 3.0, the same 197 pins in the same order, all
  on the south edge, 12.18 um apart from x = 60.03 um (smp_valid) to
  2,447.89 um (scan_out[7]). core_clk is at x = 474.03 um, the result stream
  from 498.41 um (res_valid) to 1,290.53 um (res_data[63]), the register port
  from 1,302.49 um (reg_req) to 2,204.09 um (reg_rdata[31]) and host_clk at
  2,216.51 um. The hand-off LEF gives each pin's shape.
- Supply: unchanged from release 3.0. The met5 straps run out to the west and
  east edges as supply pins, 3.2 um wide, the first VSS strap centred 32.64 um
  above the south edge, VSS every 108.8 um and VDD 54.4 um above each VSS
  strap, up to 1,229.44 um for VSS and 1,175.04 um for VDD, with one more VDD
  strap at 1,240.66 um. The chip grid must feed them at both edges.
- Macros: the north row holds u_capture.u_ram0 and u_ram1 (R0) and
  u_fft.u_delay1024 (MX), as in 3.0. The middle row is reversed from 3.0:
  u_accum.u_ram at its west end, then u_delay128, u_delay256 and u_delay512,
  all MX, from (70.12, 272.60) to (2,436.96, 670.10) um. The hand-off LEF
  gives the obstructions.
- Clock: core_clk's insertion is 3.02 ns at ss with 0.24 ns of skew
  (signoff-23), against 4.03 and 0.41 ns for release 3.0 and 3.44 and 0.28 ns
  for release 1.4. The chip's core_clk tree must be balanced to the
  derivative's own views. host_clk arrives at about 1.8 ns.
- Port slacks at ss: the sample bus keeps at least 4.23 ns (3.0: 4.51 ns,
  1.4: 4.72 ns), res_data 3.60 ns (3.0: 3.29 ns), res_ready 2.56 ns (3.0:
  2.53 ns) and the register port 8.16 ns (3.0: 8.31 ns), all against the same
  budgets. Every data input whose first cell stood more than 100 um from its
  pin has a buffer beside the pin, 48 in all, which keeps the sample bus and
  the register port's models within 20 ps of the netlist. The views come from
  ``make compact-views``: their parasitics equal sign-off's at each corner,
  and the scan models lie within sign-off's port slacks as
  ``make compact-views-signoff`` checks on signoff-23's output.
- Power: 91.94 mW at typical on the workload run and 9.88 mW of clock power
  (signoff-23), against 94.24 and 11.47 mW for release 3.0 and 92.53 and
  11.17 mW for release 1.4.
- The 640 spare cells stand in 64 clusters of ten with release 1.4's
  masters, inputs tied and outside the chains, every logic cell within
  150 um of a cluster.

The 98.304 MHz grade, release 2.0
---------------------------------

Release 2.0 is a second speed grade of the block with core_clk at 98.304 MHz
(10.172 ns), six times the sample rate, in place of 81.92 MHz. A full search
of 1,022 hypotheses then takes 85.2 ms instead of 102.2 ms. Release 1.4 stays
the 81.92 MHz part. The grade is a new layout of the same function, so every
mask is new, but it takes the place of the 1.4 part unchanged at its
boundary. It is signed off (signoff-18, and signoff-19 under the release bars
from a clean checkout).

- Software and function: revision 3, ID 0x5641_4303, the same register map,
  and every latency the same number of core_clk cycles (8,192 cycles per
  hypothesis, the first record 10,920 + 8,192 x COUNT cycles after a search
  command's crossing). Only the time per cycle changes. A crossing takes
  1.97 core cycles per host cycle instead of 1.64, which the
  specification's rules cover.
- Pins, pin order, outline, supply pins and the met5 grid are those of
  release 1.4, and so are the port budgets in ns (4.9, 6.1 and 9.0 ns from
  the mean clock arrival). The crossings are bounded at 10.0 ns, under one
  core_clk period.
- The clock insertion rises to 3.65 ns at ss (table above), so the chip's
  core_clk tree must be balanced to the grade's views, not to 1.4's.
- The result stream's 65 output registers no longer sit at their pins. They
  stand together beside res_ready at the south edge (about x = 600 to 670
  um), so that res_ready's load enable stays short, and res_data runs up to
  1 mm from them to its pins. At ss res_data keeps at least 1.39 ns of setup
  slack and res_ready 0.86 ns against the 6.1 ns budget (views-06).
- Port slacks at ss against 1.4's views: the core_clk ports lose the 2.035 ns
  of the shorter period and up to 1.06 ns more (res_data), the host_clk ports
  move within -0.63 and +0.21 ns and keep at least 8.26 ns (views-06).
- The block draws 108.80 mW at typical on the workload run and its clock tree
  13.91 mW (signoff-16), against 92.53 and 11.17 mW for 1.4. Per hypothesis
  that is 9.07 uJ against 9.25 uJ. The static IR drop is 0.76%.
- The 520 spare cells stand in new places, 52 clusters of ten with the same
  masters, inputs tied and outside the chains.

Changes from release 1.3
------------------------

Release 1.4 adds STATUS bit 16 DROPPED of revision 3 and changes nothing at
the block's boundary: the pins, the ports, the outline, the supply grid, the
placement of every cell, the clock tree but for three new sinks, and the port
budgets are those of release 1.3.

- Register map: STATUS bit 16 is DROPPED, and ID reads 0x5641_4303. Software
  written for revision 2 runs unchanged and can ignore bit 16.
- Erratum of revision 2: its specification says that a capture or search
  command written right after an abort finds the core idle and is taken. That
  holds only for an abort that takes effect. After an abort that is ignored
  because the records have started, the command reaches the core while the
  records still go out and is dropped, which a run on release 1.3's copy
  confirmed (sim-03). Revision 2 gives no sign of it; revision 3 sets DROPPED.
- The change is metal only. It was made on release 1.3's routed database with
  25 of the 520 spare cells and no cell added, removed, resized or moved, so
  only the contact-to-metal (mcon), metal (met1 to met4) and via (via to via3)
  masks differ from release 1.3's; every base layer, via4 and met5 are
  unchanged, as a layer by layer comparison of the two GDS files shows
  (eco-03). The metal fill of met2 to met4 moved with the rerouted nets.
- The timing views are rebuilt from the 1.4 layout (views-05). Against
  release 1.3's views every port's slack is within 16 ps, but for
  reg_rdata[3] and [11] to [14], which lose up to 61 ps of setup slack at ss
  and keep at least 9.0 ns, because their registers share the host_clk leaf
  that took a new sink. The mean core_clk insertion is unchanged to 1 ps, so a
  chip balanced to release 1.3 needs no change.
- The block draws 92.53 mW at typical on the workload run and its clock tree
  11.17 mW (eco-03's sign-off run); the IR drop stays at 0.67%.

Changes from release 1.2
------------------------

Release 1.3 adds the abort command of revision 2 and changes nothing at the
block's boundary: the pins, the ports, the outline, the supply grid, the clock
tree and the port budgets are those of release 1.2.

- Register map: CTRL bit 2 is ABORT, STATUS bit 15 is ABORTED, and ID reads
  0x5641_4302. A CTRL write that follows an abort is acknowledged once the
  abort has been carried out. Software written for revision 1 runs unchanged,
  since it never sets CTRL bit 2 and can ignore STATUS bit 15.
- The block was changed as an ECO on release 1.2's routed database, not
  placed and routed again. eco/abort.patch holds every change of the RTL,
  model and testbench, and ``make`` still builds release 1.2 from the frozen
  files. The netlist patch adds 204 cells and removes 90 start cells that lost
  their loads, repair adds 38 buffers, and no start cell moved (eco-02).
- 520 spare cells (spare_*) in 52 clusters over the south band and the
  channel are there for later metal-only changes. Their inputs are tied, their
  outputs open, and their flops are in no scan chain.
- The timing views are rebuilt from the 1.3 layout (views-04). Against
  release 1.2's views every port's slack is within 36 ps at ss, but for
  reg_rdata[0], [1] and [15], whose registers' input logic the patch
  replaced: they lose up to 204 ps of setup slack at ss and keep 8.49 ns.
  The mean core_clk insertion stays at 3.44 ns at ss (1.90 ns at tt,
  1.26 ns at ff) and host_clk's moves by 9 ps, so a chip balanced to release
  1.2 needs no change.
- The block draws 92.50 mW at typical on the workload run, 0.12 mW more than
  release 1.2, and its clock tree 11.16 mW (signoff-12). The workload never
  aborts.

Changes from release 1.1
------------------------

Release 1.2 gates the clocks of register banks that hold in most cycles and
changes nothing else at the block's boundary. The RTL, the pins, the outline,
the supply grid and the port budgets are those of release 1.1.

- The block draws 92.4 mW at typical on the workload run, 17.5 mW less than
  release 1.1, and its clock tree 11.1 mW, 4.6 mW less. The static IR drop
  falls from 0.74 to 0.67%.
- The mean core_clk insertion rises from 3.24 to 3.44 ns at ss (1.79 to
  1.90 ns at tt, 1.20 to 1.26 ns at ff), and host_clk's from 1.97 to 2.03 ns
  at ss. A chip balanced to release 1.1 must add the difference, and its hold
  at the sample bus and the result stream must be checked again with the new
  views.
- 33 clock gate cells (sky130_fd_sc_hd__sdlclkp_2 and sdlclkp_4) join the
  netlist: six on the core's register banks, from the layout's clock script,
  and 27 on the register file's configuration registers, from synthesis, which
  the tree builder sizes. None is in the RTL. Sign-off's equivalence and RTL
  checks prove them as enables.
- In a scan test, test_mode opens the core's new gates and scan_en the
  register file's, so shift clocks every flop and a capture cycle loads the
  register file's configuration only where the functional logic would.

Changes from release 1.0
------------------------

Release 1.1 changes only the clock tree of core_clk and what follows from it.
The RTL, the pins, the outline, the supply grid and the port budgets are those
of release 1.0.

- The tree is laid out by script from the data flow, and the mean core_clk
  insertion falls from 4.69 to 3.24 ns at ss (2.58 to 1.79 ns at tt, 1.70 to
  1.20 ns at ff). A chip balanced to release 1.0 must take out the
  difference, and its hold at the sample bus and the result stream must be
  checked again with the new views.
- A third clock gate cell (core_clk_free_gate, sdlclkp_4 with its enable
  tied on by a conb_1) heads the ungated registers. It is in the netlist and
  the layout, not in the RTL, and sign-off's equivalence check proves it.
- Timing views of scan shift join the functional ones.

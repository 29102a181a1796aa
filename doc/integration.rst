Valga-ACQ integration notes
===========================

Valga-ACQ is a hard block of 2,986.56 um by 1,493.28 um (place-01) with one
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
of every satellite, as little as 2.4 dB down for the outer channels, and this
placement puts every image
281.25 kHz from the nearest channel, far outside any window. The reset values
of START0 to START13 also assume it, centring slot n's window on channel
n - 7 with no Doppler. A front end that places 1,602 MHz at another point that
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
     - 81.92 MHz (12.207 ns)
     - the packer's clock, five times fs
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
takes words back to back, so the packer may burst. The block's clock insertion
delay to its port registers is part of its Liberty views. At the slow corner
the clock reaches the registers 4.56 ns after the core_clk pin on average and
about 1.92 ns after the host_clk pin, and the port registers lie within
0.26 ns (core_clk) and 0.06 ns (host_clk) of those means (signoff-03). Two
clock gates inside idle most of the block between searches, so the core_clk
load drops when no search runs.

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
       tree and mux, slack 2.13 ns placed (place-01) and 1.99 ns routed at
       the slow corner (signoff-03)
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
to 6 run on core_clk and chain 7 on host_clk. Shift with test_mode = 1 and
scan_en = 1 and both clocks at 20 MHz. scan_out is held at 0 while scan_en is
low. Only shift is a signed-off mode. Capture cycles (scan_en low with
test_mode high) share the functional setup paths at a longer period, but hold
in that state is not checked, so they should be applied at the shift
frequency. Chains 0 to 6 hold 1,081 or 1,082 flops each and chain 7 holds 432
(place-01, signoff-02).

Programming a search
--------------------

A full search of a fresh snapshot goes as follows:

1. Release both resets and wait until STATUS shows CORE_RESET clear. Read ID
   (0x5641_4301) to check the block.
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
register writes made during a search take effect at the next command.

Pins
----

All pins are on the south edge, west to east in this order, bits ascending.
There are no pins on the other edges.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Count
   * - sample bus
     - smp_valid, smp_ready, smp_data[0] to smp_data[31]
     - 34
   * - core clock and reset
     - core_clk, core_rst_n
     - 2
   * - result stream
     - res_valid, res_ready, res_data[0] to res_data[63]
     - 66
   * - register port
     - reg_req, reg_we, reg_addr[0] to reg_addr[7], reg_wdata[0] to
       reg_wdata[31], reg_ack, reg_rdata[0] to reg_rdata[31]
     - 75
   * - host clock and reset
     - host_clk, host_rst_n
     - 2
   * - test
     - test_mode, scan_en, scan_in[0] to scan_in[7], scan_out[0] to
       scan_out[7]
     - 18

The sample bus pins are at the west end of the edge and the register port at
the east end, and the exact positions come with the LEF abstract. The block
uses every routing layer from met1 to met5 over its whole area, so chip
signals must route around it.

Power
-----

The block has one supply, VDD and VSS, at 1.80 V nominal (1.60 V at the slow
corner and 1.95 V at the fast corner). Its supply pins are its met5 straps,
3.2 um wide at a 108.8 um pitch for each net, which run the full width of the
block and end on its west and east edges. The chip grid must join every strap
at both ends. The SRAMs' vccd1 and vssd1 are tied to VDD and VSS inside.

The block's static IR drop is held under 3% of the supply on each rail,
measured from the strap ends. The chip's own drop up to those ends comes on
top and must be budgeted at the chip level. The worst static drop inside the
block is 13.3 mV, 0.74% of the supply (signoff-03). During a search the block
draws 107.9 mW at the typical corner, measured on the workload run
(signoff-03). The SRAMs' part of it rests on their typical Liberty and the
specification's estimate of 4 mW each, so the total and the drop are
estimates.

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
     - Notes
   * - layout
     - valga_acq.gds
     - routed block merged with the cell and SRAM layouts
   * - abstract
     - valga_acq.lef
     - signal pins on met2 at the south edge, VDD and VSS on the met5
       straps, obstructions over the whole block on met1 to met5
   * - timing
     - valga_acq_ss_100C_1v60.lib, valga_acq_tt_025C_1v80.lib,
       valga_acq_ff_n40C_1v95.lib
     - functional mode, with arcs through the SRAMs resting on their typical
       view, so those are estimates
   * - netlist
     - valga_acq.v
     - routed netlist without supply pins, antenna diodes included
   * - parasitics
     - valga_acq_ss_100C_1v60.spef, valga_acq_tt_025C_1v80.spef,
       valga_acq_ff_n40C_1v95.spef
     - extracted from the routed layout with the kit's rules for each corner
   * - constraints
     - valga_acq.sdc
     - functional mode

Each timing view is written in a session with its corner alone, from the
functional constraints without the input driving cell, so the chip's own
drivers count once. The functional mode holds the test pins low, so
scan_en, test_mode, scan_in and scan_out have no arcs, and neither has
reg_wdata[31:11], which nothing reads. The scan-mode constraints stay in
the repository beside the functional ones, and the check of every instance
against the approved cell list runs under make signoff, with its log in
build/checks/.

The constraints take every port delay from the mean clock arrival at the
port registers through the sign-off command's SDC helper, which they source.
A chip team without that helper can replace each at_mean_arrival by -clock
and the port's clock, and add the insertion delay that the timing view of its
corner gives, which lies close to the mean arrivals given under Clocks.

Clock tree, routing and GDS
===========================

The placed design of place-01 went through the clock tree, timing and hold
repair, global and detailed routing, fill and the GDS in six runs, each
judged by a quick sign-off run of slack, electrical and clocks on its DEF.
The flow takes 70 to 110 s from floorplan to GDS on eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup ss / hold ff (ns)
     - Overflow
     - Router violations
   * - 1
     - stock tree, repair after the tree, hold margin 0.12 ns
     - +1.865 / +0.120 (placement)
     - not routed
     - not routed
   * - 2
     - global and detailed route, fill, GDS
     - +1.745 / +0.083
     - 0
     - 707, then 0
   * - 3
     - buf_8 kept and placed beside its clkinv_8, scan_out port buffers,
       scan_en tree kept out of repair
     - +1.544 / +0.116
     - 3 (met1)
     - 0
   * - 4
     - false path from scan_en in the flow only, met1 adjustment 0.35
     - +1.266 (global route)
     - 1 (met3)
     - 0
   * - 5
     - first whole sign-off run
     - +1.312 / +0.116
     - 1
     - 0
   * - 6
     - IR feed points on the real straps, buf_8 behind its inverter on the
       north and south pins
     - +1.463 / +0.105
     - 0
     - 0

Run 2 showed the SRAM address pins at up to 0.202 ns of slew. Repair had
shrunk each wrapper's buf_8 to a clkbuf_1 and left it near the logic, so the
clkinv_8 at the pin saw a 1.02 ns input. The driver script now keeps each
buf_8 and places it at its inverter, which took the worst pin to 0.047 ns.
The same run found the eight scan_out ports without a buffer, and the stitch
script now puts one in front of each.

In run 3 the flow timed scan_en against core_clk because its SDC leaves the
test pins free, and found -3.7 ns from scan_en to scan_out[7]. Sign-off holds
scan_en constant in both modes, so the flow alone now takes a false path from
scan_en after the tree. The first whole run (5) failed the IR check because
its feed points assumed a 110.4 um strap pitch where the grid uses 108.8 um.
Run 6 moved them onto the straps and placed the buf_8 behind its inverter so
that the inverters keep the spots nearest their pins.

The tree balances each gated branch against the free registers. At the slow
corner the register means are 5.609, 5.622 and 5.631 ns for the accumulator
gate, the FFT gate and the free branch, and the SRAM clock pins see the edge
60 to 80 ps after their registers. The insertion delay of 5.2 to 5.7 ns is
high because the builder pads the free branch with clkbuf_4 chains to match
the deep FFT branch. It costs 14.4 mW of clock power; larger clusters and
buffer spacing were both tried and came out worse.

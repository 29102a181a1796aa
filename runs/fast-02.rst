First whole layout of the 98.304 MHz grade
==========================================

The grade's RTL (squarer, slot match, slot ring, twiddle pipelines and
butterflies), the new floorplan, the spares and the mended tree script went
through the whole flow at eight threads: ``make fast-eco``, from the
synthesized netlist to the ECO stage's record in about 10 minutes, the
detailed route and the ECO stage in 3. The checks below are sign-off's own,
run with ``--only`` on this layout, and the project's own scripts in the
grade's copy.

Floorplan and placement
-----------------------

u_accum.u_ram stands at R0, din0 facing the read-add-write logic. The fence
beside res_ready holds 206 cells, 68 of them registers, and the floorplan
check reads res_ready and its 65 result registers within 142 um of half
perimeter. The spares script made 520 cells in 52 clusters at a pitch of 129
um after the scan stitch, and all 8,323 flops are in the chains. Starting
utilization is 46.43% (target 46 +- 1%), the floorplan check passes 102 of
102, and sign-off counts 24,222 cells of the 72,000 allowed.

Global route
------------

Overflow ends on 3 gcell edges of met1 (release 1.2 ended on 1 of met3), the
tightest area at (1,821.6, 358.8) um fills 96% of what detailed routing can
fill, and antenna repair adds 123 diodes. With the built tree and global
routes, ``make fast-endpoints FAST_REPORT_STAGE=5_1_grt`` finds no endpoint
under +0.5 ns and 65 under +1.0 ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ns)
     - Worst start
   * - u_peak.res_data (61 bits)
     - +0.556
     - res_ready
   * - u_accum.u_ram din0
     - +0.614
     - u_accum.power
   * - u_peak.res_valid
     - +0.975
     - res_ready
   * - u_accum.power
     - +0.992
     - u_accum.s3_power_carry

Detailed route and ECO
----------------------

The detailed route ends with 0 violations. The ECO stage, on the extracted
parasitics, measured 0.895 ns of register skew at ss, and its size trim
resized five trunk inverters, which brought it to 0.485 ns. It added no cell:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After
   * - setup ss (ns)
     - +0.522
     - +0.663
   * - hold ff (ns)
     - +0.073
     - +0.086
   * - hold buffers (% of cell area)
     - 0.75
     - 0.75
   * - violations (setup, hold, slew, load, fanout)
     - 0
     - 0

Sign-off's checks
-----------------

All pass on this layout: slack, clocks, electrical, sdc, constrained,
exceptions, parasitics, corners, size, structure, crossings, equiv, rtl,
antenna, placement, grid, macros, power, ir, routing, lvs and drc (18
minutes). The worst setup paths are those the floorplan was changed for:

::

   0.8748 res_ready                   u_peak.res_data[35]
   0.9231 res_ready                   u_peak.res_data[19]
   0.9351 u_accum.power[0]            u_accum.u_ram.u_macro (din0)

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Target
   * - setup ss, functional
     - +0.875 ns
     - met
   * - setup ss, scan shift
     - +4.267 ns
     - met
   * - hold ff
     - +0.086 ns
     - met
   * - core_clk insertion ss
     - 3.430 ns
     - at most 3.7 ns
   * - core_clk skew ss
     - 0.506 ns
     - at most 0.35 ns, missed
   * - clock-pin slew, typical
     - 130.0 ps
     - under 150 ps
   * - power, typical, workload
     - 108.96 mW
     - at most 120.0 mW
   * - clock power
     - 14.13 mW
     - at most 15.6 mW
   * - static IR drop
     - 0.76%
     - under 3%

The kit's density rules (decks.density), run once on this layout in a
configuration of their own with ``--only drc``, pass in 869 s with no marker.
The deck bounds each metal's density from above over the whole die and has no
minimum and no windows. They stay on in the grade's configuration.

The project's own scripts in the copy pass but the clock check, which reads
the same 0.506 ns (14.8% of the insertion at ss, 12.5% at ff): the taps range
from 3.18 ns (the free branch's three small taps) to 3.67 ns (the search
configuration bank). The four-state reset check finds no unknown value on the
RTL or the final netlist at 10.172 ns, and the scan flush passes. The gate
bench on both netlists passes 22 runs of 24; the two misses are
``dropped_progress`` seed 43 on each, the locked run that cannot land its
offsets at this clock ratio (sim-04).

The tree
--------

The tree script's trim does not converge on this placement. Before trimming
the taps range from 1.90 ns (an accumulator tap of 92 registers near its
gate) to 3.78 ns (an FFT tap of 330 registers), against 0.6 ns on release
1.2's placement. The trim narrows that to 3.04 to 3.86 ns by round 7, and from
round 8 one tap runs away to 5.2 ns, so the round it keeps has taps 0.82 ns
apart. That is the one miss of this layout, and the next record takes it up.

The picture (fast-02.png) shows the layout. By the registers' places, the
slot ring stands in the south-west band (x 507 to 957 um), the FFT in the
south-east band and north of the middle row, the accumulator below the middle
row's east end, and the fenced result registers at the south edge beside
res_ready (x 604 to 660 um).

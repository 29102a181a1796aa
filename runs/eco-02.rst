Abort ECO on the release 1.2 database
=====================================

``make abort-eco`` on eight threads took release 1.2's final database,
rebuilt by ``make`` from the frozen files, and applied the abort patch of
release 1.3 to it. The whole chain from the start database to the record took
about three minutes (the patched copy's synthesis and the generator one more).

The start is release 1.2's. Its sign-off figures, from a quick run of the
frozen configuration (slack, clocks, power and electrical) on the rebuilt
database, equal signoff-10's to the last digit: setup +1.2328 ns, hold
+0.076109 ns, power 92.387 mW, clock power 11.137 mW, insertion 3.4374 ns,
skew 0.272 ns, clock-pin slew 141.3 ps.

Netlist patch
-------------

The generator compared 8,023 registers, 99 outputs and 382 macro inputs of
the patched synthesis with the start's netlist. 6,868 were equal by
structure, 2,083 more by random simulation and ABC, and the rest were
changed or new.

.. code-block:: text

   netlist patch: 17 new registers, 6 cleared registers, 26 rebuilt points
   netlist patch: rectification points: 2
   netlist patch: points fixed by rectification: 568
   netlist patch: rebuilt nets matched to start nets by function: 20
   netlist patch: estimate 204 cells added (6 clear, 181 cone, 17 register), 90 removed

The six cleared registers are those of the plan (active_q, setup_q,
stream_q, restart, rd_req, sending). None has a DE pin in the start netlist,
so no enable OR was needed. Two rectified nets carry most of the change: the
CTRL command decode (two loads moved, 394 registers mended) and the srch_*
bank's enable (three loads, 174 registers). The largest copied cones are the
read data bits 0, 1 and 15 (62 cells) and PROGRESS (31 cells). An earlier
version of the generator, before it read the start netlist itself, produced a
pair of cross-coupled inverters in the register port's acknowledge logic;
every netlist run of the abort bench failed on it at the first register access
(reg_ack unknown), and the generator was mended before this run.

Layout
------

.. code-block:: text

   Abort ECO of valga_acq: 204 cells added by the patch, 38 by repair, 520 spares, 1 antenna cells;
   0 resized, 90 removed, 0 moved; 542 nets routed again, 155 more changed by the router

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Result
   * - cells added by the patch
     - 204 (the RTL's own estimate: about 175)
     - 204
   * - start cells removed
     - 90
     - 90
   * - cells added by repair
     - about 5
     - 38
   * - start cells resized, moved
     - none
     - none
   * - spares
     - about 2% of placed cells
     - 520 in 52 clusters (39 in the south band, 13 in the channel)
   * - antenna cells
     - none
     - 1 (antload1, a buf_1 with an open output that the global router's
       own antenna repair put on a rerouted net in the channel)

New cells were legalized within 162 um of their targets (mean 4.7 um) with
every start cell locked. Fill was taken out first and put back last: 1,085 of
the start's 291,031 fillers were removed where new cells stand and 1,134 were
added in the gaps. Placement density and global-route overflow were read
before detailed routing. The densest 50 um bin that holds a new cell is at
71.0% and the FFT's part of the south band at 60.8% at most (mean 46.8%),
with no overflow in either and one gcell edge over by one track on the whole
die, as at the start.

Each new register went into the nearest chain of its own clock (chains now
1,081 to 1,089 flops long on core_clk and 434 on host_clk). Each hangs on a
leaf of its neighbours' branch chosen by margin: no leaf holding an extreme
register, at least 15 ps of slew in hand. The worst chosen leaf, hold_abort_q's
behind a register file gate, keeps 21.6 ps. The two trims of the plan were
not needed, because the fast corner's share stayed below the slow corner's on
global routes and on the extracted draft.

Repair added 38 cells on the new nets. On global routes before it, setup read
-3.498 ns (449 endpoints) with 93 slew and 9 capacitance violations, from the
unbuffered abort fanout and copied cones. After it every count was 0.

Timing and clock, start against ECO, on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (1.2)
     - ECO (1.3)
   * - setup, ss / ff (ns)
     - +1.232 / +4.312
     - +1.232 / +4.313
   * - hold, ss / ff (ns)
     - +0.426 / +0.076
     - +0.352 / +0.076
   * - hold buffers
     - 0.76%
     - 0.76%
   * - core_clk insertion, ss / ff (ns)
     - 3.438 / 1.265
     - 3.439 / 1.264
   * - core_clk skew, ss / ff (ns)
     - 0.272 / 0.097
     - 0.277 / 0.094
   * - skew share, ss / ff
     - 7.92% / 7.65%
     - 8.06% / 7.46%
   * - worst clock-pin slew, typical (ps)
     - 141.3
     - 142.3

met5 was compared with the start's shapes, vias and fill and is unchanged.
The own clock check passes on the extracted result (8.1% at ss, 7.5% at ff),
and the scan flush passes on all eight chains with the 52 spare flops outside
them. The synthesis tool's equivalence run proves the final netlist equal to
the patched RTL once eco/eq_netlist.py has taken out the layout's clock tree
(872 buffers, 46 inverters, the free gate and six bank gates whose flip-flops
load on the gate's own enable). With the tree in place the same run was
inconclusive, on this netlist and on release 1.2's own final netlist alike.

.. image:: eco_abort.png
   :width: 600

Not checked here: the DRC and LVS decks, which the whole sign-off runs
(signoff-12). The hold slack at ss fell by 74 ps on a new path and is far from
binding. The first version of the record counted only the diodes of the
antenna rounds and missed antload1; it now counts every cell that routing
adds. The leaf choice allows 8 ps for one new clock pin, the review's
estimate, and the measured rise on the worst leaf was smaller.

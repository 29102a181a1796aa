Metal-only ECO on the release 1.3 database
==========================================

``make metal-eco`` on eight threads took release 1.3's final database, rebuilt
by ``make`` from the locked files, and connected the revision 3 change onto
its spare cells. From the copy's synthesis to the record the chain takes about
three minutes: the generator 20 s, the connect stage 30 s, detailed routing
and the flow's finish about a minute, extraction and the record two.

The start is release 1.3's. Its figures, read by release 1.3's own start
script on that layout's extracted parasitics, against signoff-12:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12
     - Start (own script)
   * - setup ss / hold ff (ns)
     - +1.233 / +0.076
     - +1.232 / +0.076
   * - hold buffers
     - 0.76%
     - 0.76%
   * - core_clk insertion, skew at ss (ns)
     - 3.438, 0.277
     - 3.439, 0.277
   * - skew share ss / ff
     - 8.1% / 7.5%
     - 8.06% / 7.46%
   * - worst clock-pin slew, typical (ps)
     - 142.3
     - 142.3

The own script reads one picosecond apart from sign-off on setup and
insertion, as in eco-02; the layout is byte for byte the one that signoff-12
judged. A run of the ``make views`` rules with four cores as ``NUM_CORES``
rebuilt release 1.2's ECO stage by mistake midway; ``make eco`` on eight then
reproduced its database exactly, and the later stages ran nothing again.

Netlist patch
-------------

eco/metal_patch.py compared 9,187 points of the copy's synthesized netlist
with release 1.3's final netlist: 6,817 equal by structure, 2,368 proved
equal by ABC, two changed and three registers new.

.. code-block:: text

   metal patch: 2 changed points, 3 new registers
   metal patch: estimate 25 spares used (a21oi_1 1, buf_2 5, inv_1 4, inv_2 1, mux2_1 1, nand2_1 5,
                nor2_1 3, o21ai_1 2, sdfrtp_1 3), 5 for reach, 443 left
   metal patch: clusters used 6 (4), 7 (7), 8 (6), 9 (5), 16 (2), 18 (1)
   metal patch: start cells left without loads 0 ()
   metal patch: longest connection 346 um, highest load 88% of its driver's reach

The two changed points are the read data registers of bit 0 (the ID's new
low bit) and bit 16 (DROPPED). Each became its old function OR a difference:
bit 0's difference is one start net, bit 16's an AND of a start net and the
new status_q[16]. Bit 0's enters at input A of eco_abort_cone_119 and bit
16's at input B1 of _16183_, inputs that alone force the D driver's output;
the D net of rdata_q[16] is driven by an o21ai_0 about 300 um from the nearest
cluster, which could not have reached one. One start net of the st_dropped
cone (eco_abort_net_9, an o21ai_0) was too weak to reach a cluster, so the cut
went below it and the spares rebuild it from the command registers.

The first versions of the generator used 84 and then 123 spares, because the
cone of rdata_q[0] was copied whole and ABC did not shrink the difference of
two differently built read multiplexers. Taking the difference from its truth
table on its real support (11 and 13 inputs) and then as an AND of start
nets brought it to 17 gates. A greedy spare choice first sent the state
decode to clusters 4 and 5, 320 um away, and left 16 slew violations on
global routes (1.26 ns on u_seq.state_q[1]); the choice by moves and swaps
with a reach penalty removed them. Reading the scan flops' Liberty had taken
the test_cell's pins, which have no tables, so flop outputs seemed to reach
without limit; the reader now keeps each pin's first entry.

Estimate against result: 25 spares taken, as estimated, by the same masters
and clusters; 443 of the 468 spares (ties aside) are left, every input of
those still on its cluster's tie.

Layout
------

.. code-block:: text

   Metal-only ECO of valga_acq: 25 spares used, 443 left; 0 cells added, 0 removed, 0 resized,
   0 moved; 59 nets routed again, 7 more changed by the router

Each spare flop hangs on a leaf of its clock's free branch chosen by margin
(no leaf with an extreme register, 15 ps of slew in hand), and joins the
nearest chain of its clock:

.. list-table::
   :header-rows: 1

   * - Register (spare)
     - Leaf, slew in hand
     - RESET_B
     - Scan, ahead of
   * - u_seq.st_dropped (spare_7_sdfrtp_1)
     - clknet_leaf_33_core_clk_free_gate_tap_0_net, 81.1 ps
     - net1960 (core reset)
     - u_regs.cfg_first[9]
   * - u_regs.status_hold_q[16] (spare_8_sdfrtp_1)
     - clknet_leaf_29_core_clk_free_gate_tap_0_net, 78.4 ps
     - its tie (no reset in the RTL)
     - u_core_reset.stage1_q
   * - u_regs.status_q[16] (spare_9_sdfrtp_1)
     - clknet_leaf_8_host_clk, 91.2 ps
     - net1864 (host reset)
     - u_regs.hold_start_q[117]

On global routes the 59 nets new or with changed pins left every figure as
at the start, with no slew, capacitance or fanout violation, so nothing was
mended. Detailed routing on met1 to met4 reached every pin, found no antenna
violation and no routing violation, and changed the wires of seven
neighbouring nets. Every one of the 353,908 cells, fill included, kept its
master, place and orientation. The tie outputs spare_7_hi and spare_9_hi now
drive nothing, since their only load was the RESET_B that moved to a reset
net.

Timing and clock, start against ECO, on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (1.3)
     - ECO (1.4)
   * - setup, ss / ff (ns)
     - +1.232 / +4.313
     - +1.232 / +4.314
   * - hold, ss / ff (ns)
     - +0.352 / +0.076
     - +0.353 / +0.076
   * - hold buffers
     - 0.76%
     - 0.76%
   * - core_clk insertion, ss / ff (ns)
     - 3.439 / 1.264
     - 3.439 / 1.264
   * - core_clk skew, ss / ff (ns)
     - 0.277 / 0.094
     - 0.278 / 0.094
   * - skew share, ss / ff
     - 8.06% / 7.46%
     - 8.07% / 7.46%
   * - worst clock-pin slew, typical (ps)
     - 142.3
     - 142.5

New sinks: spare_8 at 3.503 ns (ss) and 1.275 ns (ff), spare_9 at 2.031 and
0.742 ns, spare_7 at 3.490 and 1.270 ns, with 74 to 84 ps of slew.

met5 is unchanged. eco/gds_layers.py compared all 56 layers of the two GDS
files (41 s) and found differences on mcon, met1 to met4, via to via3 and the
metal fill of met2 to met4 alone, all allowed:

.. code-block:: text

   67/44 mcon.drawing        allowed      113 polygons, 3.2147 um2
   68/20 met1.drawing        allowed      331 polygons, 356.3497 um2
   69/20 met2.drawing        allowed      305 polygons, 314.6248 um2
   70/20 met3.drawing        allowed      124 polygons, 623.5349 um2
   71/20 met4.drawing        allowed      35 polygons, 272.2215 um2
   PASS

The check was seen to fail on a copy of release 1.3's GDS with one inv_1
moved by 0.46 um (18 base layers listed) and to pass, listing met2, a copy
with one met2 wire added (eco/gds_layers_test.py).

The own clock check passes on the extracted result (8.1% at ss, 7.5% at ff)
and the scan flush on all eight chains (1,082 to 1,090 flops on core_clk, 435
on host_clk, 49 spare flops outside them). The synthesis tool's equivalence
run proves the final netlist equal to the copy's RTL in about 25 s with the
preparation, once eco/eq_netlist.py has taken the clock tree out. A quick
sign-off of the metal configuration on this layout passed equiv, placement,
antenna, electrical, slack, clocks, power, ir and frozen (cells added,
removed, resized and moved 0, 68 nets rerouted): power 92.53 mW, clock power
11.17 mW, IR drop 0.674%.

.. image:: eco_metal.png
   :width: 600

The picture shows the part of the die the change spans: the used spare gates
in yellow, the spare flops as magenta diamonds, the rerouted nets in cyan and
every spare cluster as a grey square.

Not checked here: the DRC and LVS decks, which the whole sign-off runs. The
st_dropped cone needs two o21ai_1 where a cluster holds one, so it spans
clusters 6, 7 and 16 and takes three buf_2 on its way; a mapping that allowed
other masters for that gate would have saved them. The generator's reach is
computed at a 0.5 ns input slew with 0.21 fF/um of wire, an estimate that the
electrical check then confirms.

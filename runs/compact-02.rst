Whole layout of the compact derivative
======================================

The floorplan of compact-01 went through the whole flow at eight threads
(``make compact-eco``), from the synthesized netlist to the ECO stage's
record. Three runs decided the layout. Each was judged on the ECO stage's
record, which reads the final layout's extracted parasitics as sign-off
extracts them.

First route: hold buffers and detours
-------------------------------------

With the channel between the rows at 70 um, detailed routing ended with 0
violations in 27 s, but two of the ECO record's checks failed:

- Hold buffers took 1.57% of the cell area against the 1% target. The tree's
  repair, with 0.12 ns of hold margin, put in 601 and the flow's own repair
  after global routing 1,042 more. The latter met hold on the register
  port's inputs within three rounds and then went on adding buffers for
  twenty rounds. The hold margin behind the tree is now 50 ps, since the ECO
  stage mends what the extracted wires still miss, and the flow's repair
  after global routing is left out (SKIP_INCREMENTAL_REPAIR): hold buffers
  fell to 0.44%.
- The ECO stage left 100 nets over the 1.0 ns transition limit, the worst at
  3.46 ns, and 13 over their load limit. Its slew buffers in the channel
  between the rows drove nets whose ends lie 230 um apart but were routed
  over 3,000 um, round the crowded east end of the channel (for example
  net5279 from (1,969, 729) to (1,736, 729), 3,251 um). The channel holds
  0.059 mm2 of cells at 39% and the wires between the south band, the
  accumulator and the peak detector. It is now 100 um (105.5 um once the
  middle row's top edge falls on its 6.9 um grid), which takes 34.5 um of
  the south band's height. The outline does not change.

Final layout
------------

.. code-block:: text

   [INFO FLW-0932] Middle row top at 670.10 um, bottom at 253.56 um; channel 105.54 um between the rows.
   [INFO FLW-0933] South band 243.12 um high below the middle row's keep-out, 0.605 mm2.
   [INFO FLW-0823] 640 spare cells in 64 clusters ...
   [INFO FLW-0964] Trim kept with taps from 4.055 to 4.330 ns.
   [INFO RSZ-0032] Inserted 340 hold buffers.
   [INFO GRT-9038] Overflow: 1551 tracks on 973 gcell edges, 0 edges short of tracks.

Cell density after the tree and its repair: south band 23.0% (10,495
cells), channel between the rows 43.5% (8,935 cells), peak detector's region
54.1% (4,499 cells). No gcell edge has more wires than tracks; the 973 edges
over the router's adjusted capacity lie in the channel between u_delay512 and
u_delay256 (x = 753 to 813 um, y = 250 to 670 um) and, few, at the channel's
east end. Detailed routing ends with 0 violations in 5 s, and the antenna
check finds none. The register file's 638 cells lie under its pins (median x
1,922 um, y at most 254 um).

The ECO stage's record on the extracted layout:

.. code-block:: text

   ECO of valga_acq: 24 cells added, 10 resized, 0 removed, 62 nets rerouted
                                           before     after
   setup slack ss_100C_1v60 (ns)            1.049     1.033
   hold slack ss_100C_1v60 (ns)             0.299     0.203
   setup slack ff_n40C_1v95 (ns)            4.660     4.649
   hold slack ff_n40C_1v95 (ns)             0.029     0.003
   slew violations                             39         2
   capacitance violations                       2         0
   hold buffers (% of cell area)             0.41      0.43
   worst SRAM address slew (ns)            0.0463    0.0464

The two nets left over the transition limit read 1.063 and 1.057 ns at ss
(load_slew5250 and load_slew5252). The ECO trim ends with a register skew of
0.360 ns at ss (0.345 ns scaled from the fast corner), with taps from 3.885
to 4.245 ns:

.. code-block:: text

   [INFO FLW-0978] Clock trim: u_fft_gate_drive_6 to sky130_fd_sc_hd__clkinv_4, register skew 0.360 ns at the slow corner, 0.345 ns scaled from the fast.
   [INFO FLW-0957] Clock trim ends with peak_ring_gate_0_tap_2 at 3.885 ns and core_clk_free_gate_tap_2 at 4.245 ns at the slow corner.

Sign-off's figures for this layout are in signoff-20.

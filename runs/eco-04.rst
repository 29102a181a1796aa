Release 1.5: the status mend in the metal-only ECO on release 1.3
=================================================================

Release 1.5 is release 1.4's metal-only change on release 1.3's layout with
the status mend of runs/sim-06 added, so that the held status word loads only
while the synchronized core reset is released. ``make metal-eco`` on eight
threads rebuilt release 1.3's final database from the locked files, as for
eco-03, and ran the chain again with two inputs changed: the copy
(build/dropped/src) carries eco/status.patch and eco/status_test.patch, and
the patch stage has a second step.

The patch
---------

The generator cannot map the mend: it changes the load enable of
u_regs.status_hold_q, whose start registers are sedfxtp cells with a DE pin,
and the generator stops on such a register::

   metal patch: error: changed register u_regs.status_hold_q[0] has a DE pin; its enable would need a change too

The generator therefore runs on release 1.4's own copy (build/dropped/base,
the copy without the status patches) and maps release 1.4's change exactly as
in eco-03: 2 changed points, 3 new registers, 25 spares in the same masters
and clusters. eco/status_metal.py then adds the mend. It finds the DE nets of
the bank (net693 behind rebuffer693, and net3876 above it, which also feeds
bit 15), takes the net of the strongest driver, takes the core reset at the
root of the tree that reaches u_regs.status_req_core's RESET_B, and ANDs the
two in a free nand2_1 and inv_2:

.. code-block:: text

   status mend: spare_17_nand2_1 and spare_8_inv_2, the inverter 82 um from the bank, AND of net693 with _01771_ onto 17 pins
   status mend: 27 spares used in all, 441 left
   status mend: spare_17_nand2_1/Y drives 32.1 fF over 132 um, reach 62.7 fF
   status mend: spare_8_inv_2/Y drives 89.1 fF over 160 um, reach 139.3 fF
   status mend: rebuffer693/X drives 56.9 fF over 253 um, reach 233.1 fF
   status mend: _16605_/X drives 40.2 fF over 161 um, reach 71.9 fF

The 17 pins are the DE pins of status_hold_q[0] to [15] and the select of
spare_8_mux2_1, the hold mux of bit 16. _01771_ is the output of the core
reset synchronizer's test bypass mux (_16605_), the root of the reset tree.

Three versions were needed, each stopped by its own check:

.. list-table::
   :header-rows: 1

   * - Version
     - Result
     - Change that followed
   * - NAND and inverter from one cluster
     - reach check failed: spare_17_inv_2/Y 113.7 fF over 276 um, over 80%
       of 139.3 fF (cluster 8's NAND was taken by release 1.4's change)
     - the inverter nearest the bank, the NAND nearest the inverter
   * - enable taken at net3876, the top of the buffer tree
     - reach check failed: load_slew4012 (buf_1) 56.9 fF over 249 um, over
       80% of 53.8 fF
     - the enable taken at the net of the strongest driver (rebuffer693,
       buf_4)
   * - reset taken at net1874, status_req_core's RESET_B net
     - layout complete, ECO record failed: setup +0.298 ns at ss against the
       1.088 ns target
     - the reset taken at the root of its tree

The failing path of the third version, in the flow's view, in which test_mode
is free::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: spare_8_sdfrtp_1 (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: path delay
     3.781 ^ core_rst_n (in)
     6.070 ^ _16605_/X (sky130_fd_sc_hd__mux2_1)
     8.567 ^ rebuffer1874/X (sky130_fd_sc_hd__buf_4)
     9.199 v spare_17_nand2_1/Y (sky130_fd_sc_hd__nand2_1)
     9.994 ^ spare_8_inv_2/Y (sky130_fd_sc_hd__inv_2)
    11.015 v spare_8_mux2_1/X (sky130_fd_sc_hd__mux2_1)
    12.000   max_delay
     0.298   slack (MET)

In scan mode test_mode passes core_rst_n into the reset tree, and the scan
constraints bound the reset inputs at 12.0 ns as the functional ones do, so
the tree's 2.5 ns of buffers counted against the mend. From the root the path
has over 1.2 ns left and is no longer the worst.

Result
------

The ECO record of the final layout, on its own extracted parasitics, against
the start:

.. code-block:: text

   Metal-only ECO of valga_acq: 27 spares used, 441 left; 0 cells added, 0 removed, 0 resized, 0 moved; 64 nets routed again, 7 more changed by the router
                                                start       ECO
   setup slack ss_100C_1v60 (ns)                1.232     1.232
   hold slack ff_n40C_1v95 (ns)                 0.076     0.076
   hold buffers (% of cell area)                 0.76      0.76
   core_clk insertion ss_100C_1v60 (ns)         3.439     3.439
   core_clk skew ss_100C_1v60 (ns)              0.277     0.277
   core_clk share ss_100C_1v60 (%)              8.061     8.067
   core_clk share ff_n40C_1v95 (%)              7.460     7.460
   worst clock-pin slew, typical (ps)           142.3     142.5

The three clock sinks are release 1.4's (spare_7, spare_8 and spare_9
sdfrtp_1, on the same leaves), so the [frozen] table's exceptions still name
every new sink. Against release 1.3's stream, only mcon, met1 to met4, via to
via3 and the metal fill differ, and met5 is unchanged; the scan flush passes
on all eight chains. Its figure record is renewed in signoff-27, and it is judged whole in signoff-28.

The part of the die that the change spans, drawn by ``make metal-picture``:
the spare gates taken in yellow (release 1.4's 22 and the mend's NAND and
inverter), the spare flops as magenta diamonds, the nets routed again in cyan
and the spare clusters as grey squares.

.. image:: eco_status.png
   :width: 600

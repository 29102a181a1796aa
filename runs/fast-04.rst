Release 2.1: the status mend on the grade
=========================================

Release 2.1 is release 2.0 with the status mend of runs/sim-06. A new layout
of the mended grade was tried first and missed two clock goals. The release is
therefore a metal-only change on the spares of release 2.0's layout.

New layout
----------

The copy took the mend, and the grade's locked flow ran from synthesis to the
ECO stage on eight threads (``make fast-signoff-layout`` as it then was).

.. list-table::
   :header-rows: 1

   * - Form of the mend
     - Result
   * - a condition of the held word's load
     - the tree script stopped: ``[ERROR FLW-0959] Taps as built lie 2.186 ns
       apart, beyond the trim's reach`` (u_fft_gate_tap_3 at 4.184 ns,
       core_clk_free_gate_tap_3 at 1.998 ns before trimming)
   * - a term of status_load
     - layout complete, ECO record setup +0.710 ns and hold +0.110 ns at the
       flow's corners, hold buffers 0.79%

Sign-off of the second layout (no release bars) failed on goals and the
figure record, and the own clock check failed:

.. code-block:: text

   FAIL  goals        6 of 8 items passed
         clock_latency_ns 3.8712 (at most 3.7)
         clock_skew_ns 0.3821 (at most 0.35)
   FAIL  record       16 of 17 items passed
         excepted_endpoints 2270, recorded as 2234
   FAIL: core_clk mean insertion 3.871 ns at the slow corner is over 3.700 ns
   FAIL: core_clk skew 0.382 ns at the slow corner is over 0.350 ns

Everything else passed, setup +0.941 ns, hold +0.110 ns, 108.91 mW. The two
forms are equal at the ports, yet each gave the placement a different
netlist, and the grade's tree script is locked, so the tree of a new layout
cannot be steered. Release 2.0's tree met both goals (3.654 and 0.288 ns),
and a metal change leaves it.

Metal-only change
-----------------

build/fast_base is the copy of release 2.0 without the status patches. Its
layout is rebuilt from the locked files, and its final DEF is release 2.0's
byte for byte (c45e36a12796e8eb, as in signoff-26). build/fast is the mended
copy with the condition form (eco/status.patch), whose synthesized netlist
sign-off reads. fast/status.mk maps the mend onto release 2.0's spares with
eco/status_metal.py and runs release 1.4's metal stages on the grade's files.
The grade has no other change, so the mend is the whole patch::

   status mend: spare_9_nand2_1 and spare_9_inv_2, the inverter 99 um from the bank, AND of net792 with _01767_ onto 17 pins
   status mend: 2 spares used in all, 466 left
   status mend: spare_9_inv_2/Y drives 90.5 fF over 166 um, reach 139.3 fF
   status mend: _15886_/X drives 33.7 fF over 117 um, reach 393.0 fF

The ECO record against release 2.0, on the flow's view with test_mode free:

.. code-block:: text

   Metal-only ECO of valga_acq: 2 spares used, 466 left; 0 cells added, 0 removed, 0 resized, 0 moved; 5 nets routed again, 0 more changed by the router
                                                start       ECO
   setup slack ss_100C_1v60 (ns)                0.190     0.109
   hold slack ff_n40C_1v95 (ns)                 0.061     0.061
   hold buffers (% of cell area)                 0.54      0.54
   core_clk insertion ss_100C_1v60 (ns)         3.654     3.654
   core_clk skew ss_100C_1v60 (ns)              0.289     0.289
   worst clock-pin slew, typical (ps)           177.7     177.7

The setup figures are those of the flow's view, in which test_mode is free
and the reset inputs' 10.0 ns bound applies through the test bypass. The worst
path there runs from core_rst_n through the reset tree to
u_fft.u_s2_ring.write_address[1], and the NAND's input and its 117 um of wire
on the tree's root (_15886_, a mux2_8) slow it by 81 ps. The mend's own path
from core_rst_n to the held word's DE pins has +2.563 ns. The record measures clock-pin slew at the clock
gates' pins too, where release 2.0 already read 177.7 ps, so for the grade it
holds the slew to the start's (METAL_CLOCK_SLEW=start) instead of release
1.4's 150 ps. Against release 2.0's stream, only mcon, met1 to met3, via and
via2 and the metal fill differ, and met5 is unchanged. The sign-off of this
layout is in signoff-27 (record) and signoff-28 (release bars).

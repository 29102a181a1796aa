Release 3.2: the status mend on the compact derivative
======================================================

Release 3.2 is release 3.1 with the status mend of runs/sim-06. As for the
grade (fast-04), a new layout of the mended derivative was tried first and
missed a goal, so the release is a metal-only change on the spares of
release 3.1's layout.

New layout
----------

.. list-table::
   :header-rows: 1

   * - Form of the mend
     - Result
   * - a term of status_load
     - the tree script stopped: ``[ERROR FLW-0966] Enable net _01699_ is
       buffered too deep or reaches its source inverted``. Synthesis had
       built the search configuration bank's load enable as an inverter
       after a nand3 (_16454_, _16455_), and the locked script gates a bank
       only on an enable that reaches its source uninverted.
   * - a condition of the held word's load
     - layout complete, ECO record setup +0.959 ns, hold +0.043 ns at ff,
       skew 0.241 ns, insertion 3.500 ns

Sign-off of the second layout (no release bars) failed on a goal and the
figure record, and the own clock check failed:

.. code-block:: text

   FAIL  goals        8 of 9 items passed
         power_mw 93.149 (at most 92.53)
   FAIL  record       15 of 17 items passed
         excepted_endpoints 2254, recorded as 2220
         setup_slack_ns 1.0597, recorded as 1.5094 (within 0.244)
   FAIL: core_clk skew is a larger share of the insertion at the fast corner (7.4 %) than at the slow one (6.9 %)

Release 3.1's layout met all three (91.94 mW, shares 7.5% ff against 8.0%
ss), and a metal change leaves them.

Metal-only change
-----------------

build/compact_base is the copy of release 3.1 without the status patches, and
its final DEF is release 3.1's byte for byte (1667cedb94ffa722, as in
signoff-26). compact/status.mk maps the mend onto release 3.1's spares with
eco/status_metal.py and runs release 1.4's metal stages on the derivative's
files, as fast/status.mk does for the grade.

The first mapping took the nearest free inverter, an inv_1, and stopped on
its own reach check::

   status mend: error: spare_52_inv_1/Y would drive 80.7 fF over 119 um, beyond 80% of its reach (80.8 fF)

The script now takes the nearest inv_2 before any inv_1, which changes
nothing on releases 1.5 and 2.1, where the nearest inverter was an inv_2::

   status mend: spare_52_nand2_1 and spare_52_inv_2, the inverter 14 um from the bank, AND of net748 with _01813_ onto 17 pins
   status mend: 2 spares used in all, 574 left
   status mend: spare_52_inv_2/Y drives 80.7 fF over 119 um, reach 139.3 fF
   status mend: _16605_/X drives 20.1 fF over 73 um, reach 71.9 fF

The ECO record against release 3.1, on the flow's view:

.. code-block:: text

   Metal-only ECO of valga_acq: 2 spares used, 574 left; 0 cells added, 0 removed, 0 resized, 0 moved; 5 nets routed again, 0 more changed by the router
                                                start       ECO
   setup slack ss_100C_1v60 (ns)                1.508     1.508
   hold slack ff_n40C_1v95 (ns)                 0.060     0.060
   hold buffers (% of cell area)                 0.00      0.00
   core_clk insertion ss_100C_1v60 (ns)         3.020     3.020
   core_clk skew ss_100C_1v60 (ns)              0.242     0.242
   worst clock-pin slew, typical (ps)           298.3     298.3

The worst clock-pin slew of this record is at a bank gate's CLK pin
(core_config_gate_0), where release 3.1 read 298.3 ps too, while sign-off's
clock-pin slew of release 3.1 is 137.0 ps, so the record holds it to the
start's. Against release 3.1's stream, only mcon, met1 to met3, via and
via2 and the metal fill differ, and met5 is unchanged. Its figure record is
renewed in signoff-27, and it is judged whole in signoff-28.

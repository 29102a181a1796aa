Whole sign-off after the ECO's size trim
========================================

A fresh clone of commit ad0f887 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` as in signoff-06. The only change to
the build since signoff-06 is the ECO stage's clock trim by size on extracted
wires. It took 25 min 33 s on eight threads, and runs/signoff.csv was renewed
from it.

.. code-block:: text

   Clock trim: 15 taps, register skew 0.330 ns at the slow corner, 0.312 ns scaled from the fast.
   Clock trim: core_clk_free_gate_drive_1 to sky130_fd_sc_hd__clkinv_4, register skew 0.295 ns
               at the slow corner, 0.285 ns scaled from the fast.
   ECO of valga_acq: 403 cells added, 105 resized, 0 removed, 810 nets rerouted
   OPEN  goals        5 of 6 items passed
           fail clock_power_mw: 15.757 (at most 15.5) [open: ...]
   figures: cell_area_um2=3.8736e+05 power_mw=109.92 setup_slack_ns=1.1708 hold_slack_ns=0.093294
   SIGNOFF OPEN valga_acq (not signed off): 28 passed; open: goals;
            not applicable: frozen, rebuilt, levels, faults, record
   PASS clock, 28 s
       core_clk skew/mean: 9.1 % slow, 8.7 % fast
       CLOCK PASS
   9 passed, 0 failed

As in signoff-06, every check passes but the clock power goal, 15.76 mW
against 15.5 mW, which signoff/pending lists. The trim's one step moved the
figures that it aimed at and little else:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-06
     - signoff-08
   * - mean core_clk insertion, ss / tt / ff (ns)
     - 3.233 / 1.790 / 1.193
     - 3.240 / 1.794 / 1.195
   * - clock skew, ss / ff share of insertion
     - 0.332 ns / 9.7% against 10.3%
     - 0.296 ns / 8.7% against 9.1%
   * - port skew (ns)
     - 0.171
     - 0.164
   * - clock power / total power, typical (mW)
     - 15.76 / 109.92
     - 15.76 / 109.92
   * - setup slack, ss, func / scan (ns)
     - +1.170 / +5.421
     - +1.171 / +5.421
   * - hold slack, ff (ns)
     - +0.091
     - +0.093
   * - hold buffers
     - 509, 0.57%
     - 509, 0.57%

Left out, as in signoff-06: the DRC deck's density check, the checks that do
not apply to a flat block without a frozen start, and everything that rests on
the SRAMs' typical views, which stays an estimate.

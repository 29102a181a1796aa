Whole sign-off of release 1.2
=============================

A fresh clone of commit 82a7a89 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record``. The build since release 1.1 gates
the slot ring, the core's two configuration copies and the register file's
configuration registers (clock-04). It took 20 min 51 s on eight threads, and
runs/signoff.csv was renewed from it, because the power moved by 16%.

.. code-block:: text

   FLW-0974 27 test enables of host_clk's gates joined to scan_en.
   ECO of valga_acq: 0 cells added, 3 resized, 0 removed, 6 nets rerouted
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        7 of 7 items passed
   figures: cell_area_um2=3.8452e+05 power_mw=92.387 setup_slack_ns=1.2328 hold_slack_ns=0.076109
   SIGNOFF PASS valga_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS clock, 25 s
       core_clk skew/mean: 7.9 % slow, 7.6 % fast
       CLOCK PASS
   9 passed, 0 failed

Every check passes, and so do the project's nine own scripts. An earlier
whole run on commit 29cb1b9, whose register file gates took test_mode as test
enable, failed the equiv and rtl checks on their 350 registers (clock-04,
item 6); its record was not kept. The pending list is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (signoff-08)
     - 1.2 (signoff-10)
   * - power, typical, workload (mW)
     - 109.92
     - 92.39
   * - clock, sequential, combinational, macro power (mW)
     - 15.76, 34.31, 10.31, 49.54
     - 11.14, 21.74, 9.97, 49.54
   * - static IR drop
     - 0.74%, 13.3 mV
     - 0.67%, 12.1 mV
   * - mean core_clk insertion, ss / tt / ff (ns)
     - 3.240 / 1.794 / 1.195
     - 3.437 / 1.905 / 1.264
   * - clock skew, ss; ff share against ss share
     - 0.296 ns; 8.7% against 9.1%
     - 0.272 ns; 7.6% against 7.9%
   * - port skew (ns)
     - 0.164
     - 0.113
   * - clock-pin slew, typical (ps)
     - 108.2
     - 141.3
   * - setup slack, ss, func / scan (ns)
     - +1.171 / +5.421
     - +1.233 / +5.541
   * - hold slack, ff (ns)
     - +0.093
     - +0.076
   * - hold buffers
     - 509, 0.57%
     - 653, 0.76%
   * - placed cells, utilization
     - 26,592, 46.9%
     - 26,183, 46.8%
   * - mutants caught, all / control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Left out, as before: the DRC deck's density check, the checks that do not
apply to a flat block without a frozen start, and everything that rests on
the SRAMs' typical views, which stays an estimate.

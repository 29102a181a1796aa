First sign-off of the compact derivative
========================================

``make compact-signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on the layout of
compact-02: the sign-off command on signoff/valga_acq_compact.toml, then the
copy's own scripts on its ECO layout, in 14 min 18 s. The function, the
layout checks and the timing pass; two transition misses, the clock tree's
insertion and skew, and the power goals fail.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 74 s
   FAIL  electrical   17 of 19 items passed, 81 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew5250/A 1.063 ns (at most 1), load_slew5252/X 1.057 ns (at most 1)
   PASS  slack        45 of 45 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  gatesim      24 of 24 items passed, 264 s
   PASS  power        4 of 4 items passed, 336 s
   PASS  ir           2 of 2 items passed, 366 s
   PASS  mutants      2 of 2 items passed, 455 s
   PASS  lvs          12 of 12 items passed, 500 s
   PASS  drc          3 of 3 items passed, 778 s
   FAIL  goals        5 of 9 items passed, 0 s
           fail power_mw: 94.128 (at most 92.53)
           fail clock_latency_ns: 4.0535 (at most 3.7)
           fail clock_skew_ns: 0.35476 (at most 0.35)
           fail clock_power_mw: 11.443 (at most 11.17)
   SIGNOFF FAIL valga_acq_compact (not signed off): 27 passed; failed: electrical, goals
   FAIL clock:  core_clk mean insertion 4.053 ns at the slow corner is over 3.700 ns
                core_clk skew 0.355 ns at the slow corner is over 0.350 ns
                core_clk skew is a larger share of the insertion at the fast corner (9.6 %) than at the slow one (8.8 %)
   FAIL spares: out of reach: core_clk_root at (476.8, 12.2) um, 152.0 um
   9 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (signoff-14)
     - This run
   * - setup, ss (func, scan)
     - +1.233, +5.457 ns
     - +1.033, +5.603 ns
   * - hold, ff and ss
     - +0.076 ns
     - +0.003 and +0.204 ns
   * - core_clk insertion and skew at ss
     - 3.438 and 0.277 ns
     - 4.053 and 0.355 ns
   * - clock-pin slew
     - 142.5 ps
     - 117.3 ps
   * - power and clock power, typical, workload
     - 92.53 and 11.17 mW
     - 94.13 and 11.44 mW
   * - static IR drop
     - 0.67%
     - 0.66% (11.9 mV)
   * - wire length
     - 1.26 m
     - 1.67 m
   * - die area, starting utilization
     - 4.46 mm2, 46.09%
     - 3.145 mm2, 64.98% with the spares
   * - hold buffers
     - 0.76%
     - 0.43%
   * - coverage, mutants
     - 99.7% and 99.4%; 29 of 30, 17 of 20
     - 99.73% and 99.52%; 29 of 30, 17 of 20
   * - DRC, LVS, antennas
     - clean
     - clean

Causes. The two transition misses are nets of the ECO stage's own slew
buffers that the router took round the crowded channels, 6% over their
estimate. The root buffer of core_clk, placed by the tree script after the
spares, lies 152 um from the nearest cluster. The insertion is set by the
slot ring in the north-east corner, about 2.8 mm of wire from the clock
pin, behind two clock gates (compact-01). Power is 1.6 mW over release 1.4's:
the clock takes 0.27 mW more and the wire, 1.67 m against 1.26 m, most of the
rest. The wire is longer in the smaller die because the FFT's back end spreads
between the south band and the channel, the peak detector sits in the
far corner from its result pins, and crowded channels send nets round.

Fixes that followed: the ECO stage keeps 20% of the transition and load
limits in hand, and the spares script counts the clock roots' places as
logic (signoff-21). The insertion, skew and power goals are listed as
pending.

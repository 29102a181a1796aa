The grade's clock tree: delay cells at the early taps
=====================================================

fast-02's layout met every sign-off check run but core_clk skew, 0.506 ns at
ss against 0.35 ns. This record follows the cause from the tree script's trim
to the ECO stage's size trim, and gives the layout after the fix (``make
fast-eco`` at eight threads, 7 min 13 s from the placed design).

Cause
-----

The tree script's trim measures each tap's arrival on global routes and adds
delay with wire. On the grade's placement the taps start far apart: the small
regions near the gates get a one-level leaf tree (0.38 to 0.75 ns), while the
bank-gated regions get three levels and about 0.3 ns of gate.

::

   [INFO FLW-0961] u_accum_gate_tap_0              92 sinks, mean arrival 1.899 ns before trimming
   [INFO FLW-0961] u_fft_gate_tap_3               330 sinks, mean arrival 3.784 ns before trimming
   [INFO FLW-0962] Trim round 7: 16 taps trimmed, taps from 3.082 to 3.901 ns against 3.734 ns.
   [INFO FLW-0962] Trim round 8: 24 taps trimmed, taps from 3.202 to 4.138 ns against 3.734 ns.
   [INFO FLW-0962] Trim round 23: 18 taps trimmed, taps from 3.566 to 5.186 ns against 3.734 ns.
   [INFO FLW-0964] Trim kept with taps from 3.016 to 3.836 ns.

Three faults showed in the per-round tables:

- From round 8 one tap (u_fft_gate_tap_2, 102 sinks) runs away. Its second
  stage had stepped down to clkinv_2, and its third stage was then sized down
  to clkinv_2 on 585 um of wire, beyond that size's 250 um. The late group
  then moved its weak second stage back towards the head, which handed it the
  head's wire, and nothing sized it up again.
- The trim made up the early taps with about 4 mm of detour wire along the
  core's edge. Cell by cell, the estimate and the extraction agree within
  0.02 ns on cells, but the long trunk nets with the clock's non-default rule
  extract at 0.71 to 0.80 of the estimated capacitance, so the detoured taps
  came out 0.07 to 0.43 ns earlier than the trim had measured.
- The ECO stage's size trim, on extracted parasitics, stopped on tied
  extremes, and after resizing a third stage it measured only that tap again
  and not the siblings that share its driver.

Fix
---

- A chain of clkbuf_2 delay cells stands in front of each early tap before
  the wire trim (FLW-0979), the count taken from each tap's measured delay per
  cell over up to three passes: 111 cells. The wire trim is left with small
  corrections (1 to 5 taps a round, against 11 to 24).
- A third stage is never sized below what its wire allows, and a late group
  takes back its second stage's size steps before moving it back.
- The ECO size trim may resize the delay cells and the bank gates, measures
  every tap behind a resized cell's driver again, and goes on past ties at the
  extremes. Its own figure now agrees with a fresh session on the same
  parasitics (0.275 against 0.277 ns, where it had read 0.265 against 0.377).

::

   [INFO FLW-0979] Delay cells, pass 1: 2 taps changed, 111 cells, taps from 3.662 to 3.866 ns against 3.734 ns.
   [INFO FLW-0964] Trim kept with taps from 3.658 to 3.822 ns.
   [INFO FLW-0977] Clock trim: 28 taps, register skew 0.430 ns at the slow corner, 0.341 ns scaled from the fast.
   [INFO FLW-0978] Clock trim: u_accum_gate_delay_7_3 to sky130_fd_sc_hd__clkbuf_4, register skew 0.275 ns at the slow corner, 0.259 ns scaled from the fast.

Tried and dropped: the clock layers' capacitance scaled to 0.85 while the trim
measures (the extracted skew rose to 0.495 ns and the fast share failed), the
fast corner's weight in the trim at 0.5 (10.3% at ff against 5.8% at ss), and
a second stage at its group's centre (one tap as built went to 4.297 ns and
the guard stopped the flow).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (final extracted layout)
     - fast-02
     - fast-03
   * - core_clk mean insertion, ss
     - 3.430 ns
     - 3.654 ns
   * - skew, ss
     - 0.506 ns
     - 0.288 ns
   * - skew against insertion, ss and ff
     - 14.8%, 12.5%
     - 7.9%, 7.6%
   * - taps at ss
     - 3.186 to 3.671 ns
     - 3.530 to 3.778 ns
   * - clock-pin slew, typical (sign-off)
     - 130.0 ps
     - 135.5 ps
   * - setup ss, functional (sign-off)
     - +0.875 ns
     - +0.841 ns
   * - hold ff (sign-off)
     - +0.086 ns
     - +0.061 ns
   * - hold buffers
     - 0.75%
     - 0.54%
   * - ECO stage: cells added, resized
     - 0, 5
     - 0, 17

The insertion rose by 0.22 ns because the early taps now reach the target,
which the latest tap sets (u_fft_gate_tap_3, which the estimate reads about
0.2 ns late); it stays 46 ps under the 3.7 ns target. The 0.35 ns margin rests
on the ECO trim, since the global-route estimate still misses extraction by
-0.27 to +0.06 ns a tap. The flow's own ECO record reads setup +0.146 ns at ss,
because it times with the scan pins free: its worst path is the recovery check
from core_rst_n through the test-mode reset mux, whose input delay counts from
the mean clock arrival and lost the 0.22 ns. Held as sign-off holds them, that
endpoint has +4.33 ns.

Global routing ends with an overflow of 1 on met3 (fast-02: 3 on met1) and the
detailed route with 0 violations. Sign-off's slack, clocks and electrical
checks pass on this layout; the whole run is signoff-16.

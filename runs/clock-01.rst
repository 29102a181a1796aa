Clock tree structure
====================

The tree of route-01 reached the registers 5.2 to 5.7 ns after the core_clk
pin at the slow corner. Tracing it showed why: the builder splits every
branch in two at each level, about 0.4 ns a level at ss, and the FFT's
gated branch came out deepest, so the free branch was padded with chains of
8 to 13 clkbuf_4 to match it. Two fixes were tried on the layout of
signoff-02, each judged by a quick sign-off of slack, electrical and clocks.

The first placed each clock gate by script at the centre of its registers
and SRAM clock pins after global placement, legalized and fixed. It gave no
shorter insertion (5.43 to 5.95 ns) and 1,144 to 1,183 tree buffers instead
of 700, because the builder already moves each gate to the middle of its
sinks and sizes it, and a fixed gate took that freedom away. We dropped it.

The second gives the builder larger leaf clusters, up to 28 registers
within 70 um, each driven by a clkbuf_8, so that each branch has fewer
leaves and fewer levels. Clusters of 24 within 100 um passed as well but
took the clock-pin slew to 145 ps of the 150 ps limit, so the diameter was
held to 70 um. We kept this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02
     - leaf clusters
   * - setup slack, ss, func / scan (ns)
     - +1.352 / +3.832
     - +1.258 / +2.782
   * - hold slack, ff (ns)
     - +0.108
     - +0.113
   * - mean core_clk insertion, ss (ns)
     - 5.403
     - 4.560
   * - FFT gate branch, registers / SRAMs (ns)
     - 5.470 / 5.532
     - 4.561 / 4.585
   * - accumulator gate branch (ns)
     - 5.319 / 5.323
     - 4.567 / 4.586
   * - free core_clk branch (ns)
     - 5.384 / 5.398
     - 4.524 / 4.544
   * - clock skew / port skew (ns)
     - 0.520 / 0.304
     - 0.430 / 0.260
   * - clock-pin slew at typical (ps)
     - 121
     - 128
   * - hold buffers
     - 433 (2,063 um2)
     - 324 (1,411 um2)
   * - tree buffers core_clk / host_clk
     - 700 / 69, 16 levels
     - 773 / 63, 11 levels

The branch figures come from a script of the run's own on the sign-off
parasitics, not from the sign-off report. The gates are still placed by
the builder, not by a script of ours, and no trunk was built. The builder
reacts unevenly to these settings: nearby cluster sizes moved the insertion
by 0.3 ns either way, so the gain may not hold on another netlist. The setup
loss of 0.094 ns was not traced to its path.

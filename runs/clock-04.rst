Clock tree with gates on the registers that hold
================================================

Release 1.2 gates four register banks that load in few cycles of a search
(power-01): the peak detector's slot ring, the core's two copies of the
configuration, and the register file's configuration registers and held
command on host_clk. Synthesis gates the last with their write enables; for
the others it reports that no enable can be taken, so the clock script puts
their gates on the registers' own load-enable nets. The netlist changes, so
the layout is redone from synthesis on, with the floorplan, pins, grid and
placement settings of 1.1. Every run was judged at global route by the clock
script's own trim report and then on the extracted layout by the clock check
(scripts/check_clock.tcl). All runs are at 8 threads.

Cause and fix
-------------

The trunk of 1.1 stays: a clkbuf_8 at the pin, the two search gates and the
free branch's tied-on gate beside it, and three clkinv_8 stages to each tap.
Each bank's registers are split from the rest of their branch before the
regions are cut, and each bank region gets a copy of the bank's sdlclkp_2 at
its centre behind its own tap. The runs that led there:

1. Regions of at most 800 sinks, as in 1.1, and a group's second stage moved
   only when its latest tap is early. An FFT region of 772 sinks came out
   0.35 ns later than the rest as built, and a two-register ring region got
   a tap and gate of its own. The trim ran away, to taps from 3.03 to
   4.38 ns on global routes.
2. Regions of at most 600 sinks, bank regions of at most 700 (four for the
   ring), small bank regions joined to their neighbours, and the group trim
   on the group's mean as in 1.1. Global routes gave taps from 3.535 to
   3.765 ns. Extracted: 3.372 ns mean, 0.248 ns of skew (7.4%) at ss and
   0.108 ns at ff (8.7%), so the fast corner's share failed the clock check.
   The register file's gates were given to the builder as nets of their own,
   which it does not balance against the rest of host_clk: the register
   port's registers sat 0.70 ns before the mean, and sign-off's clocks check
   failed on port skew (at most 0.6 ns).
3. Five or eight flops a gate in synthesis, the gates left to the builder to
   drive their flops directly. The builder balanced them (1.85 against
   1.76 ns at ss on the tree step's estimate), but eight flops on an
   sdlclkp_2 read 0.28 ns of clock-pin slew at ss, about 0.17 ns at typical
   against sign-off's 150 ps. The changed netlist also moved the placement:
   the FFT's registers spread into the north row, its taps lay 1.98 to
   4.08 ns apart as built, and the extracted skew was 1.5 ns.
4. Without the register file's gates (the placement of 1.1), with the
   scattered non-ring accumulator registers merged into one region: one
   region spanned 1,900 um and the extracted skew was 1.05 ns. A tied-on
   gate for the non-bank registers of each mixed region (one region spanned
   1,480 um behind an sdlclkp_2) gave 0.94 ns. A tied-on gate on every tap
   without a bank gate, so that every tap passed a gate, made those taps
   1.1 to 1.3 ns later as built, because an sdlclkp_2 then drives the
   builder's tree of a whole region. All three were dropped.
5. Back to run 2, with the ECO's size trim reaching the builder's leaf and
   the level above it for the register that sets an extreme tap's range:
   8.5% at ff against 7.4% at ss. The latest register at ff lies behind two
   clkbuf_8 levels in u_fft_gate_tap_0, which cannot be sized up, and the
   earliest taps at ff lie within 20 ps of each other, so no single step
   paid.
6. Run 5 with two changes. Each register file gate drives its flops
   through one clkbuf_8 that the clock script places at their centre, and
   the builder balances the gate's clock pin against host_clk's other
   registers. The trim aligns a weighted mean of each tap's arrival at ss
   and its arrival at ff scaled by the ratio of the mean insertions, the
   fast corner weighted 1.5, because the taps behind a bank gate run early at
   ff (a gate scales less between the corners than wire) and the FFT taps,
   trimmed with long third-stage wires, run late there. Every check of the
   tree passed (0.279 ns, 8.1% at ss; 0.101 ns, 8.0% at ff), but a whole
   sign-off run failed its equiv and rtl checks: the 350 registers behind
   the register file's gates had next states that differ from the
   synthesized netlist and the RTL. Their gates' test enables were on
   test_mode, which holds them open in the capture cycles of a scan test,
   and synthesis leans on the gate for part of those registers' enable.
7. The register file's gates' test enables joined to scan_en at the scan
   swap. The placement moved with that one change, the free branch's
   registers fell into regions of 1 to 83 sinks, and once small regions
   were joined again the extracted skew was 0.79 ns at ss.
8. Run 6, with the register file's gates' test enables moved to scan_en by
   the clock script after its trim, so that the placement and the trim stay
   those of run 6. Moved before the builder instead, the trim settled on
   another result and the ECO stage stopped on 1% of hold buffers. The ECO's
   size trim left the fast corner's share 0.02 points above the slow
   corner's (7.1% both, rounded), so its cost now keeps 15 ps in hand on the
   scaled fast-corner skew, where it kept 5. Kept.

.. code-block:: text

   FLW-0970 peak_ring: 2590 registers gated by peak_ring_gate_0 on _01944_.
   FLW-0970 core_config: 176 registers gated by core_config_gate_0 on _02621_.
   FLW-0970 search_config: 174 registers gated by search_config_gate_0 on _02596_.
   FLW-0964 Trim kept with taps from 3.579 to 3.831 ns.
   FLW-0974 27 test enables of host_clk's gates joined to scan_en.
   FLW-0977 Clock trim: 16 taps, register skew 0.285 ns at the slow corner, 0.312 ns scaled from the fast.
   FLW-0978 Clock trim: core_clk_free_gate_stage_1 to sky130_fd_sc_hd__clkinv_4, ... 0.285 ns, 0.285 ns
   FLW-0978 Clock trim: core_clk_free_gate_drive_0 to sky130_fd_sc_hd__clkinv_4, ... 0.285 ns, 0.258 ns
   FLW-0978 Clock trim: u_fft_gate_tap_6 to sky130_fd_sc_hd__clkinv_4, ... 0.275 ns, 0.258 ns
   core_clk skew/mean: 7.9 % slow, 7.6 % fast
   CLOCK PASS

The trim's spread on global routes reads the weighted arrival, not the
arrival at ss.

Branches and taps
-----------------

Mean arrival at the register clock pins, midway between early and late, on
the extracted layout of signoff-10 (clock check, ss and ff):

.. list-table::
   :header-rows: 1

   * - Tap
     - Registers
     - Behind
     - ss mean (min to max), ns
     - ff mean (min to max), ns
   * - u_accum_gate_tap_0
     - 385
     - the tap
     - 3.511 (3.395 to 3.576)
     - 1.281 (1.239 to 1.302)
   * - u_accum_gate_tap_1 to _4
     - 647 or 648 each
     - peak_ring_gate_0 to _3
     - 3.424 to 3.528 (3.408 to 3.550)
     - 1.230 to 1.272 (1.219 to 1.280)
   * - u_fft_gate_tap_0 to _7
     - 353 to 566
     - the taps
     - 3.323 to 3.500 (3.304 to 3.548)
     - 1.237 to 1.310 (1.227 to 1.316)
   * - core_clk_free_gate_tap_0
     - 337
     - the tap
     - 3.502 (3.389 to 3.567)
     - 1.274 (1.227 to 1.296)
   * - core_clk_free_gate_tap_1
     - 176
     - core_config_gate_0
     - 3.506 (3.482 to 3.521)
     - 1.255 (1.245 to 1.262)
   * - core_clk_free_gate_tap_2
     - 174
     - search_config_gate_0
     - 3.479 (3.447 to 3.498)
     - 1.248 (1.236 to 1.255)
   * - host_clk, ungated registers
     - 82
     - the builder's tree
     - 2.015 (1.979 to 2.095)
     - 0.742 (0.723 to 0.774)
   * - host_clk, behind the 27 gates
     - 350
     - clockgate$_1 to $_27, a clkbuf_8 each
     - 2.037 (1.965 to 2.101)
     - 0.733 (0.707 to 0.754)

The twelve SRAM clock pins see 3.267 to 3.558 ns at ss. The 102 core_clk
port registers lie within -0.035 to +0.100 ns of the mean at ss. The narrowest
high phase at a gate output is 46.2% of the period at ss (peak_ring_gate_3),
and at an SRAM clock pin 45.2% (u_delay1024's clk1). Whole: 3.437 ns mean and
0.272 ns of skew (7.9%) at ss, 1.264 ns and 0.097 ns (7.6%) at ff.

Paths across a gate
-------------------

Registers behind a bank gate exchange data with ungated ones. The worst paths
between them, on the same extracted layout (openroad with the functional
constraints, one corner a session; the script is not part of the project):

.. list-table::
   :header-rows: 1

   * - Between
     - Worst hold, ff (ns)
     - Worst setup, ss (ns)
   * - other registers into the slot ring
     - +0.170 (u_peak.res_data[46] to best[11][20], scan data pin)
     - +1.529 (u_peak.index[9] to second[13][6])
   * - the slot ring out to other registers
     - +0.159 (value_before[6][13] to u_fft.u_s8.rotated_re[0], scan data pin)
     - +8.804
   * - into and out of the core's two configuration copies
     - +0.144 to +0.159
     - +3.048 to +9.709
   * - into the register file's gated registers
     - +0.137 (host_clk's reset synchronizer to start_q[152], removal)
     - +17.647 (recovery)
   * - out of the register file's gated registers
     - +0.254 (first_q[3] to wdata_q[8], scan data pin)
     - +9.709 (hold_start_q[35] to cfg_start[35], the 12 ns crossing bound)

Every worst hold path across a gate ends at a scan data pin or a reset pin,
where the flow's hold repair with its 0.12 ns margin has worked. The block's
worst hold path lies inside the FFT's flop delays (+0.076 ns).

Worst paths
-----------

Setup at ss, functional mode: +1.233 ns, u_accum.s2_im[1] to
s3_im_square[21], the accumulator's one-stage squarer as in 1.1 (+1.171 ns
there, on s2_re). Next come the other squarer (+1.299 ns) and the read data
into the accumulator RAM's write pins (+1.328 ns). Hold at ff: +0.076 ns,
u_fft.u_s7_delay taps[306] to taps[328] (1.1: +0.093 ns on the sample bus).
Hold buffers take 0.76% of the cell area (653 buffers) against 1%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (signoff-08)
     - 1.2 (signoff-10)
   * - core_clk mean insertion, ss
     - 3.240 ns
     - 3.437 ns
   * - core_clk skew, ss
     - 0.296 ns (9.1%)
     - 0.272 ns (7.9%)
   * - core_clk insertion and skew, ff
     - 1.195 ns, 0.104 ns (8.7%)
     - 1.264 ns, 0.097 ns (7.6%)
   * - host_clk insertion, ss
     - 1.960 ns
     - 2.033 ns
   * - port registers against the mean, ss
     - within 0.164 ns
     - within 0.100 ns (core_clk), 0.063 ns (host_clk)
   * - clock-pin slew, typical
     - 108.2 ps
     - 141.3 ps
   * - clock power, typical
     - 15.76 mW
     - 11.14 mW
   * - setup slack, ss
     - +1.171 ns
     - +1.233 ns
   * - hold slack, ff; hold buffers
     - +0.093 ns; 0.57%
     - +0.076 ns; 0.76%

What was not checked
--------------------

The runs of item 3 and item 4 were judged on their own placements, which
differ from the kept one, so they show how far the tree moves with the
placement as much as what each change did. The tree's trim is tuned on this
placement, and the runs above show how little it takes to move it: a change
to nets that the trim's global routes see, such as the register file's gates'
test enables or sizes, settled the trim on another result. The builder sizes
the 27 register file gates from sdlclkp_2 up to sdlclkp_4 for their load;
holding them at sdlclkp_2 through the builder was tried and gave 0.384 ns of
skew. A netlist change that moves the FFT's registers needs the clock check
again. The weight of 1.5 was the only weight tried. The clock-pin slew rose
to 141.3 ps at typical against 150 ps, and the worst pin is a register behind
one of the register file's gates (u_regs.hold_start_q[150]). The script that
found the paths across a gate ran on this layout only and is not part of the
project.

Whole sign-off of release 2.0, the 98.304 MHz grade
===================================================

``make fast-signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in the working
tree at commit 28032aa (the layout of fast-03), with the kit's density rules
on. It ran the sign-off command on the grade's configuration
(signoff/valga_acq_fast.toml), the project's own scripts in the grade's copy
on its layout, and the gate bench on the grade's netlists. It took 28 min 40 s,
21 min of it in the DRC deck. runs/signoff.csv gained the figures of
valga_acq_fast.

.. code-block:: text

   OPEN  bench        15 of 16 items passed, 148 s
   OPEN  coverage     1 of 2 items passed, 197 s
   PASS  slack        45 of 45 items passed, 270 s
   PASS  rtl          6 of 6 items passed, 312 s
   OPEN  mutants      0 of 1 items passed, 324 s
   OPEN  gatesim      20 of 24 items passed, 330 s
   PASS  clocks       16 of 16 items passed, 340 s
   PASS  ir           2 of 2 items passed, 470 s
   PASS  lvs          12 of 12 items passed, 689 s
   PASS  drc          3 of 3 items passed, 1274 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_cycles_per_hypothesis=8192 power_mw=108.8 period_ns=10.172 setup_slack_ns=0.84127 hold_slack_ns=0.061222
   SIGNOFF OPEN valga_acq_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
   PASS utilization, 7 s
   PASS clock, 22 s
       core_clk skew/mean: 7.9 % slow, 7.6 % fast
   9 passed, 0 failed
   FAIL fast_netlists, 371 s
       22 passed, 2 failed

The worst setup paths at ss are the two that the floorplan was changed for,
u_accum.power to u_accum.u_ram's din0 (+0.841 ns) and res_ready to the result
registers (+0.862 ns). Every check of the layout passes: timing at all corners and both modes, the
clocks, electrical rules, equivalence and the RTL check, crossings, grid, IR
drop, routing, antenna, LVS and DRC with the density rules. The four open
checks are the rows of signoff/pending: the locked bench's abort and capture-
end sweeps cannot land their offsets at 1.966 core cycles per host cycle
(sim-04), so the bench fails one run, gatesim fails those runs on both
netlists, and coverage and mutants stop on them before they measure. The
gate bench on the netlists (fast_netlists) misses the same class of run,
``dropped_progress`` seed 43, on both netlists; its other 22 runs pass, the
grade's own abort-boundary bench among them. The copy's nine own scripts all
pass: utilization, outline, layers, pin order, approved cells, hold buffer
area (0.54%), scan flush, four-state reset at 10.172 ns and the clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-16
     - Target
   * - setup ss, functional and scan
     - +0.841 ns, +4.267 ns (fast-02's layout)
     - met at 10.172 ns and 50 ns
   * - hold ff
     - +0.061 ns
     - met
   * - throughput
     - 8,192 cycles per hypothesis
     - at most 8,192
   * - core_clk insertion at ss, tt, ff
     - 3.654, 2.009, 1.338 ns
     - at most 3.7 ns at ss
   * - skew ss; share of insertion at ss and ff
     - 0.288 ns; 7.9%, 7.6%
     - at most 0.35 ns; ff not above ss
   * - clock-pin slew, typical
     - 135.5 ps
     - under 150 ps
   * - port skew
     - 0.108 ns
     - 0.3 ns (3% of the period with macros)
   * - power, clock power, typical, workload
     - 108.80 mW, 13.91 mW
     - at most 120.0 and 15.6 mW
   * - energy per hypothesis
     - 9.07 uJ (108.80 mW for 8,192 cycles of 10.172 ns)
     - 1.4: 9.25 uJ
   * - static IR drop
     - 0.76% (13.8 mV)
     - under 3%
   * - cells: synthesized, placed
     - 24,336, 29,045
     - at most 72,000

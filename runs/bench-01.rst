Bench, coverage and mutants
===========================

Sign-off's function checks ran on the RTL with the eleven bench runs (lock,
design, bench, coverage and mutants). All five pass. The bench runs take
about 8 s of simulation together in Verilator, 86 s with the build, and the
mutant check 277 s.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_cycles_per_hypothesis=8192

The bench catches 28 of the 30 mutants drawn over all modules (26 needed)
and 17 of the 20 in control logic (14 needed). Each survivor was built by
hand and run through all eleven runs and six more seeds, with every change
at the ports traced and compared with the unmutated design. None of them
changes anything that the specification defines at the ports, so no honest
test can catch it. We list them here instead.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no port shows it
   * - 22
     - first stage of the command acknowledge synchronizer has no reset
     - it differs only if the core's acknowledge is high at the host edge
       where the host reset ends, and the core clears it within three core
       cycles of the reset's start, long before the 200 ns minimum length
   * - 25
     - the FFT's gated clock is inverted
     - in a zero-delay simulation the transform then works on the falling
       edge and every record leaves one cycle earlier with the same content;
       the specification gives no latency. Timing analysis is what catches
       this one, as half-cycle paths
   * - 91
     - the clock gates stay open after a search
     - power only: the idle units hold their outputs, and the next search
       restarts every counter
   * - 98
     - DONE may be set outside the search state
     - results_done only pulses inside that state, so the change is
       equivalent whenever the core clock runs
   * - 105
     - the host copy of STATUS reloads while the request is high
     - it only widens a window of one host cycle at the start of a core
       reset, in which the unmutated design can already return the cleared
       status that the specification allows

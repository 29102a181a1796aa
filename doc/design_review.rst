Valga-ACQ design review
=======================

This table keeps every fault found in the plan, each with a concrete case
that shows it, its severity, its fix and what covers it now. Rows R1 to R16
were found before design work began, and rows P1 to P4 in a later reading of
the plan. Each fix is part of the plan or of the interface specification.

Bench runs are named by their plusargs (``test=``, ``cases=``, ``sink=``).
The last column follows the testbench's runs as they stand and will be
brought up to date when the list of runs is final.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With res_ready registered at its pin and held high, record 0 is
       presented and taken in two successive cycles, 15 transfers for 14
       records. The same one-cycle lag let the capture take words 1,025 and
       1,026 over the snapshot's first words.
     - serious
     - res_ready drives the load enable of the 65 result registers directly
       (about 5.7 ns inside the budget). The capture stores exactly the 1,024
       words after its command and drops the rest (see P4).
     - ``test=workload`` with ``sink=ready``, ``toggle``, ``random`` and
       ``follow`` (exactly 14 distinct records), ``test=capture`` (1,030
       back-to-back words, word 0 intact), slow-corner slack of res_ready
       to the result registers in sign-off timing
   * - R2
     - START0 = START1 = 100. Bin 100 must update two words in one cycle
       through one read and one write port. One update is lost, its word
       skips the clear, and slot 1 reports a sum from hypothesis h - 2.
     - serious
     - Each bin is updated once, in the word of the lowest-numbered slot
       whose window holds it, and every slot reads its bins through the same
       match.
     - ``test=cases cases=overlap`` (equal starts, overlaps of 1 to 7 bins,
       windows across bin 2,047), an assertion that every word read for the
       peak detector was written in the current hypothesis
   * - R3
     - START0 = 2,047. The last update of hypothesis h - 1 is written two
       cycles after its read. A peak read one cycle later gets the
       three-segment sum, and a read in the write cycle gets undefined data.
     - serious
     - The peak detector starts reading bank h - 1 on the write stage's done
       flag, and port 1 never reads the word that port 0 writes in the same
       cycle.
     - ``test=cases cases=bankedge`` (power at bin 2,047 in segment 3 only,
       START0 = 2,047, START1 = 2,044), the SRAM models' assertion on the
       two port addresses
   * - R4
     - The host writes START3 = 500, the core samples the held value at a
       core_clk edge, and host_rst_n falls 0.2 ns before that edge and clears
       the held data in the capture window. The core keeps a mixture such as
       0x0F4 and uses it in the next search.
     - serious
     - Held data carries no reset from its sender, so the receiving copy is
       always its old value or the value sent. Only the request, acknowledge
       and echo flops are reset.
     - ``test=reset_sweep`` (a reset swept over every cycle of a transfer in
       each direction), ``test=random_reset``, ``test=reset_core`` and
       ``test=reset_host`` (first access after each reset)
   * - R5
     - After stitching, scan_out[k] follows the last flop of chain k in
       functional mode, where no budget applies, so the unconstrained-endpoint
       checks fail.
     - serious
     - Each chain reaches its pin through an AND with scan_en, which the
       functional constraints hold at 0.
     - check_setup and the unconstrained-endpoint report in both modes on
       the placed database, in CI
   * - R6
     - I and Q come from samples half a period apart, so a satellite at
       fs/4 + 3.375 MHz leaves an image at fs/4 - 3.375 MHz only 2.4 dB down.
       With the channels centred on fs/4 the image lands in another channel's
       window at the same code phase and reports a satellite that is not
       there.
     - serious
     - The front end places 1,602 MHz at fs/4 + 140.625 kHz, modulo
       281.25 kHz, which puts every image 281 kHz from any channel. The model
       carries the same half-sample skew.
     - ``test=cases cases=image`` (one strong satellite on channel +6 alone,
       mirrored slots at noise level)
   * - R7
     - The 0.04 ns slew limit on the SRAM address pins was to be excepted as
       unmeetable, but a clkinv_8 into 8.9 fF gives 0.030 ns rising and
       0.031 ns falling at the slow corner.
     - serious
     - A clkinv_8 at each switching address pin, driven by a buf_8 beside it
       so that its input slew stays under 0.1 ns, both placed at the pin
       ahead of repair. No exception.
     - sign-off electrical check at every corner, with no entry for these
       pins
   * - R8
     - A ripple carry costs about 0.85 ns a bit at the slow corner. The
       stage 11 butterfly loop as a ripple chain takes about 15.7 ns against
       12.207 ns, and the 11-bit window subtract misses too.
     - serious
     - Every carry chain over 8 bits in one stage is a prefix adder. The plan
       lists the loops that take no pipeline register with their estimated
       slack.
     - slow-corner slack of those loops after the first placement, in the
       run records
   * - R9
     - Sizing the core from the cells before scan leaves the floorplan
       database at about 48% once the scan swap (6,700 flops at
       6.3 um\ :sup:`2`) and about 37,000 taps are counted.
     - minor
     - Utilization is counted as sign-off counts it, after scan swap and
       taps, which gives about 4.65 mm\ :sup:`2`.
     - CI floorplan check
   * - R10
     - The middle row needs 2,937.74 um with its end channels. A core
       narrower than that cannot hold it.
     - minor
     - The floorplan script checks the inequality and moves u_accum.u_ram to
       the north row if it fails.
     - the inequality check at the first floorplan
   * - R11
     - Flush in the north-west corner, the capture RAMs' port 0 controls
       (west edge) and tied port 1 pins (north and east) face the core
       boundary or the other RAM.
     - minor
     - The RAMs sit 60 um from the west edge and 60 um apart, with a routing
       gap north of them.
     - floorplan check that every connected macro pin faces free space, no
       opens in sign-off's routing check
   * - R12
     - One 512x32 wrapper that ties port 1 serves both the capture (port 0
       only) and the stage 2 delay, which reads on port 1.
     - minor
     - The wrapper exposes both ports, and the capture instances tie port 1
       off.
     - four-state RTL search with no X at the FFT output after the fill
       latency (``test=workload`` in the four-state simulator)
   * - R13
     - Best 24, second 24, phase 10 and an 11-bit bin make 69 bits, more than
       one 64-bit beat.
     - minor
     - Record n is slot n and carries the 3-bit window offset, 61 bits in
       one beat.
     - every bench run decodes each record field against the model
   * - R14
     - A Doppler midway between bins or a quarter-chip phase error makes the
       second best equal to the best, so the ratio cannot tell a satellite
       from noise.
     - minor
     - The second best excludes hypotheses within two of the best, counted
       modulo 1,022.
     - ``test=cases cases=second`` (slot 4 half a bin and a quarter chip off)
   * - R15
     - The kit's SRAM simulation model prints every access (about 8 GB for
       a full search) and has no timescale.
     - minor
     - The project's own quiet models of the three macros, under the
       project's timescale.
     - run time and log size of the workload run, in the run records
   * - R16
     - Each delay line's write data runs up to 1.1 mm round its macro, the
       sample bus about 1.3 mm to the capture RAMs, and the mirror puts part
       of the accumulator's read address on the north side. None had a
       budget.
     - minor
     - The plan budgets these paths beside the accumulator loop.
     - their slack in the placed slow-corner report
   * - P1
     - Peaks of 80 at h = 100, 90 at 102 and 100 at 104. The second best is
       the 80, four away from 104, but a detector that keeps only a best and
       a second has dropped it. In a full search with 80 at 0, 90 at 1,019
       and 100 at 1,021, the 0 is one away from 1,021 and the 1,019 two away,
       so neither may count.
     - serious
     - Each slot also keeps the values of the first two and the previous two
       hypotheses and the maximum of all others, from which a new best
       rebuilds the second exactly.
     - ``test=cases cases=second`` (slot 7, copies of rising power two
       apart) and ``cases=wrap`` (peaks on both sides of the wrap)
   * - P2
     - The order of the sixteen samples within a bus word and their coding
       were undefined, so the packer and the block could disagree.
     - serious
     - The specification fixes them: earliest sample in bits 1:0, sign and
       magnitude with 00 = +1, 01 = +3, 10 = -1, 11 = -3.
     - every bench case, whose snapshot is coded by the specification and
       checked against the model, ``test=cases cases=strong`` (peak at its
       known phase and bin)
   * - P3
     - The host's status copy was stale right after a start command, so a
       read could show an idle core, and it could stay busy after a core
       reset.
     - serious
     - BUSY is set at the command write and cleared through an echo toggle,
       and the core sends its status continuously.
     - ``test=registers`` (BUSY in the first read after a command),
       ``test=reset_core`` (STATUS idle again after a core reset alone)
   * - P4
     - With smp_ready low outside a capture, the packer held its word, and
       every snapshot after the first began with that stale word.
     - serious
     - smp_ready is high whenever the core domain is out of reset, and words
       outside a capture are accepted and dropped.
     - ``test=capture`` (words before, between and after captures, word 0
       of each snapshot is the first word after its command)

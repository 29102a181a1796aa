Valga-ACQ plan
==============

Valga-ACQ searches a 1 ms snapshot of GLONASS L1 samples for all fourteen
FDMA channels at once. For each code phase hypothesis it wipes the ranging
code off the snapshot, mixes it to complex baseband, transforms it in four
2,048-point segments and adds the power of each channel's eight candidate
Doppler bins over the four segments. A peak detector keeps the best and
second-best power of every channel over the search and sends them out on the
result stream. The block is closed flat on sky130hd at 81.92 MHz with the
approved cell subset, 24,965 placed cells and seven SRAM macros.

What is seen at the ports and registers is defined in the Valga-ACQ interface
specification, and this plan does not repeat it. The plan explains how the
block produces that behaviour, where everything sits on the die, and where its
sizes and margins come from. Every figure here is either derived from the kit
data (the SRAM abstracts and Liberty views, the sky130hd technology LEF and
the standard-cell Liberty at the slow and fast corners) and the
specification's limits, or marked as an estimate, or measured on the design.
A measured figure names the run record that gave it (synth-01, place-01,
route-01, signoff-01 to signoff-04, clock-01, clock-02, route-02, eco-01,
bench-01 or bench-02). Figures
that rest on the SRAMs' typical-only views stay estimates even when a run
measured them.


Data flow
---------

The block is a single pipeline that runs at one complex sample per core_clk
cycle. One hypothesis is one code phase in half-chip steps, 0 to 1,021, and
takes exactly 8,192 cycles. Hypotheses follow each other with no gap.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
     - Estimate (cells)
   * - u_regs
     - valga_regs
     - host_clk, core_clk
     - register port, register file, both crossings
     - 1,500
   * - u_seq
     - valga_seq
     - core_clk
     - capture, search and report sequencing, clock gate enables
     - 400
   * - u_capture
     - valga_capture
     - core_clk
     - sample bus, snapshot write and read
     - 500
   * - u_wipeoff
     - valga_wipeoff
     - core_clk
     - LFSR code, chip NCO, wipeoff, fs/4 mix, pairing
     - 900
   * - u_fft
     - valga_fft
     - fft_clk
     - 2,048-point radix-2\ :sup:`2` single-delay-feedback FFT
     - 24,000
   * - u_accum
     - valga_accum
     - accum_clk
     - slot match, squares, read-add-write on the accumulator RAM
     - 2,500
   * - u_peak
     - valga_peak
     - accum_clk
     - best and second best per slot, result stream
     - 3,000

The estimates sum to about 33,000 synthesized cells, which scan, the clock
tree and repair were expected to take to about 36,000 placed cells. The first
synthesis of the whole RTL gave 21,602 cells, 8,003 of them registers, with
299,371 um\ :sup:`2` of cell area (synth-01). Most of the difference is in
the FFT, which maps to 13,557 cells against its 24,000, because the Booth
twiddle multipliers with carry-save trees and the octant twiddle table are
smaller than the array multipliers that the estimate assumed. With the
prefix adders that R8 of the Valga-ACQ design review asks for, synthesis gives
21,731 cells, and the routed block holds 25,918 cells after the scan swap, the
clock tree, repair and hold buffers (signoff-04).

Snapshot capture
~~~~~~~~~~~~~~~~

The packer sends sixteen 2-bit samples per 32-bit word, one word every 80
cycles (16.384 Msps against 81.92 MHz). u_capture registers smp_valid and
smp_data at their pins and holds smp_ready high whenever the core domain is
out of reset. Outside a capture every word is accepted and dropped, so the
packer never holds a stale word into the next snapshot. After a capture
command reaches the core, the next 1,024 words are written to u_ram0 (words 0
to 511) and u_ram1 (words 512 to 1,023) and later words are dropped again.
The 1,024 words are 16,384 samples, exactly 1 ms at 16.384 Msps, and arrive
over 81,920 cycles.

During a search the wipeoff reads the snapshot back through port 0 of the same
macros, one word every eight cycles. Capture and search never overlap, so port
0 serves both and port 1 of the capture RAMs is tied off.

Code wipeoff and the chip NCO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ranging code is the 511-chip sequence of a 9-stage LFSR with feedback
1 + x\ :sup:`5` + x\ :sup:`9`, all ones at chip 0, output taken from stage 7.
The chip phase of sample n in hypothesis h, in units of 1/16,384 chip, is
(8,192 h + 511 n) mod (511 x 16,384), and its chip is that phase divided by
16,384. The NCO reproduces that phase exactly with no multiplier.

We split the phase into the LFSR state (the chip) and a fraction of a chip.
The wipeoff handles two samples per cycle, so the phase of the first sample of
each pair advances by 1,022 per cycle and is always even. The fraction is
therefore kept in units of 1/8,192 chip, 13 bits that advance by 511 per cycle,
and its carry steps the LFSR. A carry happens at most once per cycle because
511 is below 8,192. The second sample of the pair sits half a step later, and
when that crosses a chip boundary it takes the next chip, which the LFSR
already holds in stage 6, so no second step is needed.

Over one hypothesis the 16,384 samples advance the phase by 511 x 16,384,
exactly one code period. The LFSR and the fraction are therefore back at the
hypothesis's starting point after 8,192 cycles. The next hypothesis starts half
a chip later, which is 4,096 added to the starting fraction, with an LFSR step
when that carries, so the start moves one chip after every odd hypothesis. At
the start of a search the LFSR is stepped from all ones to chip FIRST / 2,
rounded down (at most 510 steps), and the fraction is set to
4,096 x (FIRST mod 2). No rounding enters anywhere, so the NCO matches the
reference model bit for bit over any number of hypotheses.

Each sample (+1, +3, -1, -3 by the specification's coding) is multiplied by
its chip. The fs/4 mix multiplies by 1, -j, -1, +j in turn, and each pair of
mixed samples becomes one complex sample z(m). Because the mix takes I from
the even sample and Q from the odd one, each part of z is one wiped sample
with a sign, so the parts are 3 bits (values 1 and 3 with either sign). The
half-sample skew between I and Q is what makes the image that the frequency
plan keeps away from the channels (see the interface specification,
Frequency plan).

FFT
~~~

Each hypothesis gives 8,192 complex samples, which the FFT transforms as four
segments of 2,048. The FFT is a radix-2\ :sup:`2` single-delay-feedback
pipeline of eleven stages, five stage pairs with block sizes 2,048, 512, 128,
32 and 8, and a last radix-2 stage. It takes one sample per cycle and sends
out one bin per cycle in bit-reversed order, so the cost per hypothesis is
the 8,192 cycles of its input.

In a single-delay-feedback stage with delay D, the first D samples of each
block of 2D go into the delay line while the line's previous contents go out.
During the next D samples the butterfly sends out the sum of the line's output
and the new sample, and writes their difference back into the line. The
second stage of each pair multiplies the last quarter of its block by -j
(a swap of the parts and a negation) before its butterfly. After each pair
the twiddle multiplier rotates the data by W(L, i(2 b1 + b0)) as the
specification defines it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay
     - Storage
     - Part width out
     - Followed by
   * - 1
     - 1,024
     - u_delay1024, 8 of 8 bits
     - 4
     -
   * - 2
     - 512
     - u_delay512, 10 of 32 bits
     - 5
     - twiddle 1 (L = 2,048), 6 bits
   * - 3
     - 256
     - u_delay256, 14 of 32 bits
     - 7
     -
   * - 4
     - 128
     - u_delay128, 16 of 32 bits
     - 8
     - twiddle 2 (L = 512), 8 bits
   * - 5
     - 64
     - flops, 18 bits
     - 9
     -
   * - 6
     - 32
     - flops, 20 bits
     - 10
     - twiddle 3 (L = 128), 10 bits
   * - 7
     - 16
     - flops, 22 bits
     - 11
     -
   * - 8
     - 8
     - flops, 24 bits
     - 12
     - twiddle 4 (L = 32), 12 bits
   * - 9
     - 4
     - flops, 26 bits
     - 13
     -
   * - 10
     - 2
     - flops, 28 bits
     - 14
     - twiddle 5 (L = 8), 14 bits
   * - 11
     - 1
     - flops, 30 bits
     - 15
     - bins out in bit-reversed order

The delay line of a stage holds either the stage's input (first half) or its
difference (second half), so its width is that of the stage's output. Stage 1
needs two 4-bit parts, exactly the 8 bits of the 8x1024 macro. The flop
delays hold 127 words, 2,526 flops in all.

**Word widths.** We never scale, so the FFT is exact apart from the twiddle
rounding. A butterfly at most doubles a value, so every stage grows the parts
by one bit. Before the first twiddle each part is bounded by itself
(3 x 2\ :sup:`s` after stage s, for example 12 after stage 2, which fits 5
bits). A rotation can move the whole magnitude into one part, so from the
first twiddle on the bound is the magnitude, 3 sqrt(2) x 2\ :sup:`s`. That is
17 after the first twiddle, which needs 6 bits, and 8,688 after stage 11,
which needs 15. The twiddles keep the magnitude, so they add no bit after the
first one. The reference model checks every stage against these widths on
every case it runs.

**Twiddle multipliers.** The pairs with L = 2,048, 512, 128 and 32 need
general rotations, and the pair with L = 8 needs W8 with its (1 - j)/sqrt(2)
terms, so all five twiddles are real multipliers. The coefficients are
round(1,024 cos) and round(-1,024 sin), which need 12 bits signed because
+1,024 occurs. Each multiplier computes (a c - b s + 512) >> 10 and
(a s + b c + 512) >> 10 from a constant coefficient table, and is pipelined
into at least three stages.

**SRAM delay lines.** Each SRAM delay writes on port 0 and reads on port 1 in
the same cycle, always at different addresses. The loop of a delay holds two
registers outside the macro, the write-data register at the butterfly and the
read-data register at the macro, so the ring is two words shorter than the
stage delay (1,022, 510, 254 and 126 words). The ring reads the word that it
will overwrite at the next edge, which is the oldest one, so port 1 never
reads the address that port 0 writes in the same cycle.

Power accumulator
~~~~~~~~~~~~~~~~~

Bin k stands for k x 4 kHz below 1,024 and (k - 2,048) x 4 kHz from 1,024 on.
Slot s covers the eight bins from START(s), modulo 2,048. The FFT output
position is a counter, and its bit reversal gives the bin number, so the
accumulator knows each bin before it arrives. The slot match compares the bin
with all fourteen windows, (k - START(s)) mod 2,048 below 8, and picks the
lowest-numbered slot that holds it. That slot owns the bin, and its word
{bank, slot, offset} in u_accum.u_ram holds the bin's sum. The bank is the
hypothesis number modulo 2, so one bank accumulates while the peak detector
reads the other. Two banks of 14 x 8 words use 224 of the 256 words.

Overlapping or equal windows are the reason for the ownership rule. With
START0 = START1 = 100, bin 100 must not update two words in one cycle through
one read and one write port. It updates slot 0's word only. When the peak
detector reads slot 1 at offset 0 it asks for bin 100 through the same match,
gets slot 0's word, and both slots see the same sum.

For every owned bin, the squares stage forms re\ :sup:`2` + im\ :sup:`2` from
the 15-bit parts and saturates it to 22 bits. We estimate the mean noise power
of a bin at about 2\ :sup:`14` (2,048 samples with a mean
I\ :sup:`2` + Q\ :sup:`2` near 7 for 2-bit samples), so 22 bits leave about
24 dB above the noise before saturation, more than a 50 dB-Hz satellite gives
in a 0.25 ms segment (about 14 dB). The sum of four segments then fits the 24-bit field.

The read-add-write takes one cycle per segment, which is the accumulator's
timing-critical loop:

1. At edge t the owner's word address is presented on port 1.
2. The macro gives the word after the falling edge, and the read-data
   register takes it at edge t + 1.
3. In cycle t + 1 the 24-bit prefix adder adds the registered square, and the
   clear mux passes the square alone in the first segment of a hypothesis.
   The result reaches the write pins of port 0 for edge t + 2.

Consecutive bins of a segment never share a word, and the same word comes back
only in the next segment 2,048 cycles later, so the loop needs no bypass.
When the last write of a hypothesis has landed, the accumulator raises a done
flag. Only then does the peak detector start reading that bank, so it never
sees a three-segment sum. It reads in the cycles that the accumulator leaves
port 1 free, which is at least 1,936 of every 2,048, and port 1 never reads
the word that port 0 writes in the same cycle.

Peak detector
~~~~~~~~~~~~~

After each hypothesis the peak detector reads the 112 sums, takes the largest
of each slot's eight (the lowest offset among equals) as V(s, h), and updates
the slot's state. The best power is the largest V of the search at the first
hypothesis that reaches it. The second best is the largest V whose hypothesis
lies more than two half-chips from the best's, counted around the code
(modulo 1,022), so that the main peak's own neighbours never count.

Keeping only a best and a second register cannot give that. Take peaks of 80
at h = 100, 90 at h = 102 and 100 at h = 104. When 90 takes over from 80,
the 80 is two away from the new best and must be dropped. When 100 takes
over, the 80 is four away and is the true second best, but it is gone. At the
wrap, with 80 at h = 0, 90 at h = 1,019 and 100 at h = 1,021 in a full search,
the 80 is one away from 1,021 and the 90 two away, so neither may count,
although both looked valid when they arrived.

Each slot therefore keeps, besides the best (value, phase, offset) and the
running second:

- the values of the first two hypotheses of the search,
- the values of the previous two hypotheses,
- the maximum of all other hypotheses so far.

When a new value V arrives at search position i:

- If V is above the best, it becomes the best, and the new second is the
  maximum of the "others" register and of each first-two value whose
  hypothesis is more than two away from i. The previous two are within two of
  i by construction and never count.
- Otherwise, V is taken into the second if its hypothesis is more than two
  away from the best's.

Then the previous-two values move on by one, and the one that leaves them is
taken into the "others" maximum. In the first example the 80 at 100 leaves
the previous two when 102 arrives and goes into the "others" register, so the
new best at 104 picks it up.
In the wrap example the first-two values at 0 and 1 are one and two away from
1,021 and are left out. The maxima that do not involve V are formed a cycle
ahead, so the compare loop holds only the 24-bit compares of V against the
best and the second.

A slot's state is seven 24-bit values, a 10-bit phase and a 3-bit offset, 181
bits, and 2,534 flops for fourteen slots. That is more than the starting
estimate of 3,000 cells for u_peak allowed for. The first synthesis does not
split its count by unit, but the whole block came to 21,602 cells against the
33,000 estimated (synth-01), and the outline was sized from that count, so the
extra state is inside the area it was given. The slot states sit in a ring of
registers that turns by one slot per update, so one compare datapath serves
every slot without a 14-way read mux.

Result stream
~~~~~~~~~~~~~

When the last hypothesis has been read, the fourteen slot states go out as
fourteen records, record n for slot n, one 64-bit beat each (best 24 bits,
second 24, phase 10, offset 3). res_ready drives the load enable of the 65
output registers (res_valid and res_data) directly, because a valid/ready
source must see an acceptance in the cycle that it happens. A registered
res_ready would present record 0 twice to a sink that holds ready high. The
budget of that path is given in the Valga-ACQ integration notes, Port timing.
The search is done when the fourteenth record has been accepted.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
     - Notes
   * - core_clk
     - clock port
     - 12.207 ns (81.92 MHz)
     - five times the sample rate, every datapath unit, sample bus, result
       stream
   * - fft_clk
     - gated core_clk
     - 12.207 ns
     - u_fft and its four delay SRAMs, gated by u_fft_gate
   * - accum_clk
     - gated core_clk
     - 12.207 ns
     - u_accum, its SRAM and u_peak, gated by u_accum_gate
   * - host_clk
     - clock port
     - 20.0 ns (50 MHz)
     - register port and register file, asynchronous to core_clk
   * - core_rst_n
     - reset port
     - active low
     - asynchronous assertion, release through a two-flop synchronizer on
       core_clk
   * - host_rst_n
     - reset port
     - active low
     - the same on host_clk
   * - func
     - mode
     - scan_en = 0, test_mode = 0
     - both clocks at their functional periods
   * - scan
     - mode
     - scan_en = 1, test_mode = 1
     - shift only, both clocks at 50 ns (20 MHz)

There are no generated or divided clocks. fft_clk and accum_clk are core_clk
behind integrated clock gates, so they carry no clock definition of their own
and the tree balances them with the ungated core_clk sinks. Constraints are
written per mode. In scan mode test_mode bypasses the reset synchronizers, so
that the reset pins control the flops directly, and it opens every clock
gate.

Setup uncertainty is 0.37 ns on core_clk and 0.60 ns on host_clk, hold
uncertainty 50 ps on both. Timing is signed off at the slow corner (ss,
1.60 V, 100 C) and, for hold, also at the fast corner (ff, 1.95 V, -40 C),
with 5% OCV.

Clock gating
~~~~~~~~~~~~

Two gates (sky130_fd_sc_hd__sdlclkp_4, behind valga_clock_gate) idle the FFT
and the accumulator side between searches. u_seq opens both at least one cycle
before it starts a search and closes them when the fourteenth record has been
accepted. The FFT keeps running after its input stops so that the last
segment flushes. The enables come from u_seq registers on core_clk and meet
the gate's setup to the rising edge (0.29 to 0.44 ns at the slow corner).
Each gate's test enable is test_mode, so scan shift sees every flop clocked.
The capture side, the wipeoff and the register file are not gated. The
layout adds a third sdlclkp_4 ahead of the free registers with its enable tied
on, so that every branch of the tree passes one gate (Clock tree, below).

Release 1.2 also gates the register banks that hold in most cycles, without a
change to the RTL. A clocked flop costs about 0.040 pJ of internal energy a
cycle at typical whether or not it loads, and its leaf of the tree comes on
top, so a bank that loads in a few cycles of a search wastes nearly all of
its clock power. The banks were chosen from the enable duty measured in the
workload run (power-01):

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Load enable
     - Duty in the workload
     - Gates
   * - slot ring of the peak detector (best, second, phase, offset, age,
       flags and the four history values of every slot)
     - 2,590
     - ring_shift (update or drop)
     - 0.17% of cycles
     - four sdlclkp_2 from the clock script, one for each region
   * - the core's copies of command and configuration (u_regs.cfg_*,
       cmd_capture, cmd_search)
     - 176
     - cmd_take
     - one load
     - one sdlclkp_2 from the clock script
   * - the search's copy of the configuration (u_seq.srch_*)
     - 174
     - take and cmd_search
     - one load
     - one sdlclkp_2 from the clock script
   * - the register file's configuration registers and held command
       (first_q, count_q, start_q, hold_*), on host_clk
     - 350
     - the write to their address, and send
     - one load each
     - 27 from synthesis, sdlclkp_2 sized up to sdlclkp_4

Synthesis infers the register file's gates from the registers' own write
enables, and the tree builder sizes them up to sdlclkp_4 for their load.
Their test enable is scan_en, so that shift clocks every flop behind them
while a capture cycle of a scan test loads them exactly as the synthesized
netlist does. test_mode would hold them open in capture, and because
synthesis leans on the gate for part of these registers' enable, they would
then load on other host writes, which sign-off's equivalence and RTL checks
report as 350 registers whose next state differs. Synthesis ties the test
enable low, the scan swap joins it to test_mode, and the clock script moves
it to scan_en once its trim is done (Clock tree, below).

Synthesis does not gate the ring or the core's copies: it reports that no
enable can be taken for them in the whole design, although it gates the ring
in the peak detector synthesized alone. Their gates are therefore put in by
the clock script on the registers' existing load-enable nets, as it puts in
the free branch's gate, with test_mode as test enable like the search gates.
Each of these registers keeps its own enable (the DE pin of its scan flop),
so its gate only stops the clock.

Every gated register loads at the same edge as in release 1.1. The
sample-bus and result-stream registers and the register file's request
capture, synchronizers, acknowledge, read data and status clock in every
cycle and stay ungated. In the workload the ring's gates open in 0.17% of
cycles, the core's copies' gates once, and the register file's gates in 0.07
to 0.13% of host cycles, on every write to their address whether or not the
port serves it (power-02).

Clock tree
~~~~~~~~~~

Both clocks enter on the south edge with their interfaces, core_clk at
x = 557 um between the sample bus and the result stream, and host_clk at
x = 2,649 um between the register port and the test pins. host_clk serves the
432 registers of the register file in the south-east corner, so the tree
builder's own tree serves it well (1.97 ns of insertion at ss).

core_clk has three branches, which follow the data flow:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Where they lie
   * - free, behind core_clk_free_gate
     - 687 registers, clk0 of the two capture RAMs
     - capture, wipeoff and sequencer along the west half and the north row,
       sample-bus registers in the south band
   * - fft_clk, behind u_fft_gate
     - 3,909 registers, both ports of the four delay RAMs
     - the FFT pipeline in the channel below the capture RAMs, the
       channels of the middle macro row and the south band
   * - accum_clk, behind u_accum_gate
     - 2,975 registers, both ports of the accumulator RAM
     - window sums, slot match and peak detector in the south band,
       result-stream registers among them

The port budgets count from the mean clock arrival at the port registers, so
the chip must bring the packer's and the fabric's clocks to their registers
as late as the block's tree brings core_clk to its own. Every nanosecond of
insertion in the block is balancing delay in the chip's tree, and the spread
of that delay between the corners comes out of the interfaces' margins. The
tree is therefore built for short insertion, and release 1.1 replaces the
builder's tree of release 1.0 (4.69 ns) with one laid out by
flow/clock_tree.tcl.

Insertion and skew are measured as sign-off measures them: the rising edge's
arrival midway between early and late at the clock pins of the registers,
with the SRAMs and the clock gates left out, at ss in functional mode on the
extracted layout. Mean insertion is the mean of those arrivals and skew is
the latest less the earliest. The clock check under ``make signoff``
reports them by branch and tap at ss and ff, the SRAM clock pins on their
own line, the port registers' spread and the pulse widths at the SRAM and
gate clock pins. It fails above 3.7 ns of insertion or 0.35 ns of skew, or
where skew is a larger share of insertion at ff than at ss.

Structure
^^^^^^^^^

The script finds every object by query and builds the tree ahead of the
builder.

- Root. One clkbuf_8 sits 10 um above the core_clk pin, found from the
  port's position, and drives nothing but the three clock gates beside it.
- Gates. u_fft_gate and u_accum_gate move next to the root, so that a
  closed gate stops its whole trunk as well as its leaves. The free
  registers get a third sdlclkp_4, core_clk_free_gate, whose GATE is tied
  high and SCE low by a conb_1 beside it. Without it every free tap would
  skip a gate stage, 0.38 ns at ss and 0.12 ns at ff, so no single trim would
  hold at both corners. Sign-off's equivalence check proves it as an enable
  that is always on, and it is on the approved list.
- Regions. Each gate's sinks are parted by the floorplan's bands, which the
  macro rows bound (south band, middle-row channels, the channel below the
  capture RAMs, north row), and within a band split at their widest gap
  until a region holds at most 800 sinks within 700 um. That is what two
  builder levels below a tap serve with our leaf clusters. A region of fewer
  than 150 sinks joins the nearest larger one of its branch, because one
  with a single builder level would arrive 0.2 ns early. The registers that
  exchange data every cycle, an FFT stage and its delay RAM or the
  read-add-write and the accumulator RAM, lie in one placement cluster and
  so in one region.
- Taps. Each region gets a clkinv_8 tap at the centre of its sinks, moved to
  the nearest macro edge where that centre falls on a macro.
- Trunk. Every tap is three inverter stages from its gate: a head beside
  the gate, a second stage for each group of taps within 600 um, and a third
  stage for each tap. Each group has a head of its own, so that trimming one
  group leaves the others alone. All stages start as clkinv_8, the
  strongest approved inverter, which passes an edge at ss in about half the
  time of a clkbuf_8 on the same wire. Four inversions from the gate to the
  tap's output give the sinks the clock of the pin.
- Bank gates (release 1.2). Before the regions are cut, the script finds
  each bank's registers by name, follows the net on their DE pins up
  through buffers and inverter pairs to the logic that makes it, and puts
  one sdlclkp_2 on it, with the search gates' test enable. The bank's
  registers are then split from the rest of their branch, so that no tap
  drives gated and ungated registers together, and cut into regions of
  their own of at most 700 sinks, which gives the ring four regions. Each
  region gets a copy of the gate at its centre with the same enable, and
  its tap, beside the gate, drives only the gate's clock pin.
- Leaves. The builder then makes only the leaves below the taps and the
  bank gates (clock_tree_synthesis -clk_nets with those nets), with
  clusters of up to 28 registers within 70 um, each driven by a clkbuf_8.
- host_clk keeps the builder's tree. Each of the 27 gates that synthesis
  put on host_clk drives its five to sixteen registers through one clkbuf_8
  that the script places at their centre, and the builder balances the
  gate's clock pin against the rest of host_clk, counting the time behind
  it. Given as nets of their own, the gates' branches were not balanced and
  the register port's registers sat 0.70 ns before host_clk's mean against
  sign-off's 0.6 ns band, and without the buffer a gate driving its
  registers directly gave 0.28 ns of clock-pin slew at ss (clock-04). After
  the trim the script moves these gates' test enables from test_mode to
  scan_en (Clock gating, above). It does so only after the trim because the
  trim settles differently for any change ahead of it: joined to scan_en at
  the scan swap, the placement moved and the tree gave 0.79 ns of skew. The
  builder's tree for both clocks, as in release 1.0, is built with
  ``make CLOCK_TREE=builder``.

.. list-table:: Regions and taps of release 1.2, after the ECO stage's trim (clock-04)
   :header-rows: 1

   * - Tap
     - Sinks
     - Position (um)
     - Region
     - Builder levels
     - Arrival at ss, mean (ns)
   * - u_fft_gate_tap_0
     - 373
     - (1,129, 960)
     - FFT registers in the west of the channel below the capture RAMs and
       in the middle-row channels
     - 4 or 5
     - 3.493
   * - u_fft_gate_tap_1
     - 353
     - (1,801, 996)
     - FFT registers in the east of the channel below the capture RAMs
     - 3
     - 3.323
   * - u_fft_gate_tap_2, _3
     - 459, 460
     - (1,590, 427), (1,848, 422)
     - FFT registers in the south band, east of x = 1,500 um
     - 3
     - 3.446, 3.435
   * - u_fft_gate_tap_4 to _7
     - 566 each
     - (1,661 to 2,070, 1,161 to 1,306)
     - FFT registers in the north row, east of the capture RAMs
     - 2 or 3
     - 3.339 to 3.500
   * - u_accum_gate_tap_0
     - 385
     - (1,915, 321)
     - the accumulator branch's registers outside the ring, with the
       accumulator RAM's clock pins
     - 4 or 5
     - 3.511
   * - u_accum_gate_tap_1 to _4, behind peak_ring_gate_0 to _3
     - 647 or 648 each
     - (1,088 to 1,377, 106 to 340)
     - the slot ring, south band, x = 900 to 1,560 um
     - 4
     - 3.424 to 3.528
   * - core_clk_free_gate_tap_0
     - 337
     - (876, 520)
     - free registers in the west half, the middle-row channels and the
       channel below the capture RAMs, with the capture RAMs' clk0, and the
       sample-bus registers
     - 5 or 6
     - 3.502
   * - core_clk_free_gate_tap_1, behind core_config_gate_0
     - 176
     - (2,027, 163)
     - the core's copy of command and configuration, south-east
     - 4
     - 3.506
   * - core_clk_free_gate_tap_2, behind search_config_gate_0
     - 174
     - (2,046, 180)
     - the search's copy of the configuration, south-east
     - 4
     - 3.479

The builder levels are counted from the tap, and a bank gate is not counted.
The regions of release 1.1 (clock-03) differ where the ring and the two
configuration copies now have regions of their own.

Stage budget
^^^^^^^^^^^^

The farthest sinks are the FFT's north-east stages, about 2,800 um of wire
from the root. The budget to them at ss, from the cells' tables with the
clkinv_8 stages driving about 1,000 um each, against the extracted arrival
on that path (u_fft_gate_tap_4, clock-03):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Budget (ns)
     - Measured (ns)
   * - root at the pin
     - clkbuf_8
     - 0.28
     - 0.23
   * - gate
     - sdlclkp_4
     - 0.38
     - 0.52
   * - head, second and third stage
     - clkinv_8, clkinv_8, clkinv_4
     - 1.25 to 1.65
     - 1.45
   * - tap
     - clkinv_8
     - 0.40
     - 0.37
   * - two builder levels
     - clkbuf_8
     - 0.80
     - 0.69
   * - total
     -
     - 3.1 to 3.5
     - 3.28

A bank region adds its gate between the tap and the builder's levels. On
the ring's regions the tap's output reaches the gate at 1.93 to 2.01 ns at
ss, the sdlclkp_2 takes 0.28 to 0.36 ns, and four builder levels bring the
registers to 3.42 to 3.53 ns (clock-04). These regions lie 600 to 1,000 um
from the root, so the gate's delay takes the place of trunk wire that the
trim would otherwise add, and the farthest regions, the FFT's, still set the
insertion.

The FFT gate drives three heads and so takes 0.14 ns more than budgeted.
The budget leaves the 1.0 placement standing: its farthest region fits in
3.7 ns with room, so global placement was not redone. A third builder level
anywhere adds about 0.4 ns, which is why the regions are sized for two.

Trim
^^^^

The taps as built differ by up to 1.4 ns at ss, because the accumulator's
and the free registers' regions lie 500 to 1,500 um from the root and the
FFT's 2,800 um. After the builder has made the leaves, the script brings
every tap to one target, 50 ps before the latest tap as built, on global
routes at ss. A tap's arrival is the middle of the range over its sinks, so
that aligned taps leave only the widest range as skew.

- A group that is early as a whole moves its second stage on beyond its
  centre, away from the gate, so that its head and second stage drive more
  wire. This is the coarse trim, up to about 1 ns.
- Within a group a tap is trimmed at its third stage. Moving that stage
  along its way only hands wire from one clkinv_8 to the other and changes
  little, so an early tap's third stage first drops to clkinv_4 and then
  moves back towards the second stage to take on more of the wire, at
  about 0.45 ps per um. It drops to clkinv_2 where that is not enough. The
  wire that a size may drive is bounded by the transition limit: 1,000 um
  for clkinv_8, 500 um for clkinv_4 and 250 um for clkinv_2.
- Sixteen rounds run, each routing only the moved cells' nets again, and the
  round with the least spread between taps is kept.
- The arrival that the trim aligns is a weighted mean of the tap's arrival at
  ss and its arrival at ff scaled by the ratio of the two corners' mean
  insertions, with the fast corner weighted 1.5 (release 1.2). A gate scales
  less between the corners than wire does, so the taps behind a bank gate
  run early at ff and the taps trimmed with long third-stage wires run late
  there. Trimmed on ss alone, the layout of clock-04 gave 0.248 ns of skew at
  ss (7.4% of insertion) and 0.105 ns at ff (8.5%); with both corners in the
  trim and the ECO's size trim, 0.272 ns (7.9%) and 0.097 ns (7.6%).

On the layout of clock-03 the kept round left the taps within 0.17 ns of each
other on global routes, and 0.332 ns of skew once extracted, because the
estimate and the extraction differ by up to 0.1 ns from tap to tap. The ECO
stage therefore trims once more on the extracted wires, by size alone, so
that every net keeps its extracted parasitics while each step is judged. In
each step one inverter on the way from the earliest or the latest tap, at
either corner, back to its gate (third stage, tap, second stage or head)
takes the next size, and the step that lowers the cost most is kept. Since
release 1.2 the builder's leaf and the level above it, for the register that
sets the extreme tap's range, are candidates too, among clkbuf_8, clkbuf_4
and clkbuf_2. The cost
is the skew at ss, or the skew at ff scaled by the ratio of the mean
insertions where that is larger, so that the fast corner's share of skew
stays below the slow corner's. The scaled skew carries 15 ps in hand (5 ps
in release 1.1), because the repair and routing after the trim moved it by
up to 10 ps on release 1.2's layout. On the layout of clock-03 one step, the free
branch's third stage core_clk_free_gate_drive_1 to clkinv_4, took the skew
to 0.296 ns at ss against 0.295 ns predicted, and the fast corner's share
from 9.7 to 8.7% (signoff-08). An earlier ECO trim that moved the third stages was dropped,
because the moved stages' new nets are timed on estimates until routed, and
one round took the skew from 0.36 to 0.42 ns and from 0.53 to 0.58 ns on two
trial layouts (clock-03).

SRAM clock pins
^^^^^^^^^^^^^^^

The SRAM clock pins are sinks of their region like the registers, so the
builder's leaves end at the macros' clk0 pins on their west edges and the
clk1 pins on their north edges (south edges for the mirrored delay and
accumulator RAMs), which face the channels. The delay RAMs' pins fall in the
FFT's channel and middle-row regions, the accumulator RAM's in
u_accum_gate_tap_3's and the capture RAMs' clk0 in the free branch's west
region. The clk1 pins of the capture RAMs are tied low. At ss the twelve
clocked pins see 3.09 to 3.35 ns, within the registers' range (clock-03).

Clock power
^^^^^^^^^^^

Release 1.1 set a budget of 15.5 mW from the 1.0 tree's 14.4 mW and missed
it by 0.26 mW: each region was clustered on its own, which added 84 leaves,
and the near groups were trimmed with wire that runs out and back. Release
1.2 sets 13.0 mW. The leaves and the register clock pins they drive are most
of the tree, so the bank gates take their share out where the registers hold:
a leaf behind a closed gate does not switch. On sign-off's workload run at
the typical corner (power-02):

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - 1.0 (signoff-04)
     - 1.1 (signoff-08)
     - 1.2 (signoff-10)
   * - builder's leaves (clkbuf_8)
     - 10.09 mW, 566 cells
     - 10.65 mW, 650 cells
     - 7.02 mW, 662 cells, 201 behind bank gates
   * - builder's levels above the leaves
     - 3.68 mW, 203 cells
     - 2.69 mW, 142 cells
     - 2.23 mW, 154 cells
   * - taps
     - -
     - 0.66 mW, 15 cells
     - 0.52 mW, 16 cells
   * - trunk (heads, second and third stages)
     - -
     - 1.10 mW, 29 cells
     - 0.97 mW, 30 cells
   * - root and gates
     - 0.02 mW
     - 0.07 mW
     - 0.09 mW, with the six bank gates
   * - host_clk's tree
     - 0.61 mW
     - 0.57 mW
     - 0.31 mW, with its 27 gates and their buffers
   * - total
     - 14.40 mW
     - 15.76 mW
     - 11.14 mW

Hazards
^^^^^^^

- Hold across region boundaries. Registers in neighbouring regions share
  only the gate, so their paths see the whole trunk's variation at ff. Hold
  is repaired at both corners with a 0.12 ns margin, and the hold buffers
  take 0.76% of the standard-cell area against 1% (clock-04; 0.57% in 1.1).
- Paths across a bank gate. A gated register's clock arrives after its
  gate, so paths between gated and ungated registers cross the gate in both
  directions. The worst such hold path at ff keeps +0.137 ns and the worst
  setup path at ss +1.529 ns (clock-04). The sample-bus registers stay
  ungated.
- Bank gate enables. A bank gate's clock arrives before its registers' by
  the builder's levels below it, so its enable has that much less of the
  cycle. The ring's enable is the OR of two registers and the register
  file's gates' enables decode registered host signals, so both have most of
  the period; sign-off's gating check covers them.
- Gate enables. The enables come from u_seq on the free branch and meet the
  gates' setup and hold with the gates at the root, where their clock
  arrives 0.27 ns after the pin at ss. Sign-off's gating check covers them.
- Port registers. The sample-bus and result-stream registers lie within
  0.16 ns of the mean arrival at ss against sign-off's band of 0.5 ns, with
  the free branch's third gate in place (signoff-08).
- Duty cycle. An inverting trunk can narrow one phase. The SRAMs read in the
  low phase and the gates' latches are open in it, so the clock check reports
  the pulse widths at those pins. At ss the narrowest high phase at an SRAM
  clock pin is 45.6% of the period and the narrowest low phase 48.2%, with
  the 5% derates over the whole path counted against them; at the gates'
  outputs 48.6% and 49.9%.
- Scan shift. test_mode opens the search gates and the bank gates, scan_en
  the register file's gates, and shift uses the same tree; scan-mode setup
  keeps +5.5 ns at ss.
- Channel room. The trunk runs on met3 and met4 through the 60 um channels
  beside the buses; the router reports no violation.

Earlier trees
^^^^^^^^^^^^^

``CLOCK_TREE=builder`` gives the builder's tree of release 1.0: eleven
levels of clkbuf_8 and clkbuf_4 under core_clk, the builder placing and
sizing both gates, and the free branch padded with eight levels to match the
deep FFT branch. An earlier scripted trunk with one head for each branch and
clkbuf_4 pads (clock-02) cut insertion to 3.99 ns but lost on skew, clock
power and slack. Measured with the same clock check:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, builder's tree (signoff-05)
     - 1.1, scripted tree (signoff-08)
     - 1.2, with bank gates (signoff-10)
   * - core_clk mean insertion, ss
     - 4.695 ns
     - 3.240 ns
     - 3.437 ns
   * - core_clk skew, ss
     - 0.418 ns (8.9%)
     - 0.296 ns (9.1%)
     - 0.272 ns (7.9%)
   * - core_clk insertion and skew, ff
     - 1.704 ns, 0.149 ns (8.7%)
     - 1.195 ns, 0.104 ns (8.7%)
     - 1.264 ns, 0.097 ns (7.6%)
   * - host_clk insertion, ss
     - 1.967 ns
     - 1.960 ns
     - 2.033 ns
   * - clock-pin slew, typical
     - 117.5 ps
     - 108.2 ps
     - 141.3 ps
   * - clock power, typical
     - 14.40 mW
     - 15.76 mW
     - 11.14 mW
   * - setup slack, ss, func
     - +1.088 ns
     - +1.171 ns
     - +1.233 ns
   * - hold slack, ff; hold buffers
     - +0.084 ns; 0.44%
     - +0.093 ns; 0.57%
     - +0.076 ns; 0.76%

Crossings
~~~~~~~~~

The only signals that cross between core_clk and host_clk are the command,
the configuration, the status and the two reset views.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Method
   * - command and configuration (CTRL bits, FIRST, COUNT, START0 to START13)
     - host to core
     - four-phase request and acknowledge through two-flop synchronizers,
       data held stable from before the request until the next command, core
       copies it on the synchronized request
   * - status (busy, snapshot, done, progress) and command echo
     - core to host
     - the same handshake, repeated continuously, echo and status captured
       together
   * - core reset view
     - core to host
     - two-flop synchronizer on host_clk (CORE_RESET, host side of the
       handshakes)
   * - host reset view
     - host to core
     - two-flop synchronizer on core_clk (core side of the handshakes)

A reset can strike the sender while the receiver is capturing held data. The
held data registers therefore carry no reset from their sender, and only the
request, acknowledge and echo flops are reset. A capture that the sender's
reset strikes still sees settled data, so the receiving copy is always either
its old value or the value sent, never a mixture.

BUSY is set by the host at the CTRL write, before the write is acknowledged,
together with a toggle that numbers the command. The core answers every
command it takes or drops by toggling its echo at the same edge at which it
updates its own busy status, and sends echo and status together. The host
clears BUSY once the echo matches its toggle and the core reports that it is
idle. Every crossing path is constrained to the specification's 12.0 ns
maximum delay, and no scan chain ends on the first flop of a synchronizer.

Scan
~~~~

Every flop is a scan flop, with no lockup latch. Chains 0 to 6 are on core_clk
(including the gated clocks) and chain 7 on host_clk, so no chain crosses a
clock domain. Flops are swapped after the floorplan and stitched by location
after the first global placement. Each chain reaches its scan_out pin through
an AND with scan_en, so scan_out stays 0 in functional mode and needs no
functional budget. The first synthesis has 8,003 flops (synth-01). After
stitching, chains 0 to 6 hold 1,081 or 1,082 flops each, 7,571 in all, and
chain 7 holds 432 (place-01, signoff-02).


Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
     - Ports
   * - u_capture.u_ram0
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - snapshot words 0 to 511
     - port 0 write and read, port 1 tied off
   * - u_capture.u_ram1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - snapshot words 512 to 1,023
     - port 0 write and read, port 1 tied off
   * - u_fft.u_delay1024
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - 455.3 x 446.46
     - stage 1 ring, 1,022 words of 8 bits
     - write port 0, read port 1
   * - u_fft.u_delay512
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - stage 2 ring, 510 words of 10 bits
     - write port 0, read port 1
   * - u_fft.u_delay256
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - stage 3 ring, 254 words of 14 bits
     - write port 0, read port 1
   * - u_fft.u_delay128
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - stage 4 ring, 126 words of 16 bits
     - write port 0, read port 1
   * - u_accum.u_ram
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - two banks of 14 x 8 sums of 24 bits
     - write port 0, read port 1

Each macro type has its own wrapper that exposes both ports. The macros latch
their inputs at the rising edge and give read data after the falling edge of
the same cycle. They have a typical Liberty view only, so every figure below
that rests on them is an estimate.

In the R0 orientation of the abstracts the port 0 data pins (din0, dout0) lie
on the south edge, the port 0 controls (clk0, csb0, web0 and most of addr0)
on the west edge, the port 1 read data (dout1) on the north edge and the port
1 controls (csb1 and most of addr1) on the east edge. A few address bits and a
clock pin sit on the other long edge, for example four addr1 bits of the
32x256 macro on its south edge.


Floorplan
---------

Core area and outline
~~~~~~~~~~~~~~~~~~~~~

Starting utilization is 46%, counted as sign-off counts it: standard cells,
taps and macros over the core area, on the floorplan database after the scan
swap and tap insertion.

.. list-table::
   :header-rows: 1

   * - Part
     - Area (mm\ :sup:`2`)
     - Basis
     - First synthesis
   * - synthesized cells
     - 0.42
     - starting estimate
     - 0.299
   * - scan swap
     - 0.04
     - 6,700 flops x 6.26 um\ :sup:`2` (sdfxtp_1 at 26.28 less dfxtp_1 at
       20.02), estimate
     - 0.050
   * - taps
     - 0.05
     - one 1.25 um\ :sup:`2` tap per 27.6 um of row (the platform's 14 um
       distance, checkerboarded) over about 3.0 mm\ :sup:`2` of rows, estimate
     - 0.045
   * - macros
     - 1.629
     - seven abstracts, sizes in the table above
     - 1.629
   * - total
     - 2.14
     -
     - 2.024

From the starting estimates the core would have been 2.14 / 0.46 =
4.65 mm\ :sup:`2`, about 3,050 by 1,525 um at 2:1. The outline was instead
derived from the first synthesis (synth-01, place-01). Its scan swap is 8,003
flops at 6.28 um\ :sup:`2` on average, and the taps take 1.64% of the core
outside the macros, so the core area A follows from

   0.46 A = 0.299 + 0.050 + 1.629 + 0.0164 (A - 1.629) mm\ :sup:`2`,

which gives A = 4.40 mm\ :sup:`2`, about 2,967 by 1,483 um at 2:1. Rounded to
whole sites and rows, the core is 6,445 sites of 0.46 um (2,964.70 um) by 545
rows of 2.72 um (1,482.40 um), 4.395 mm\ :sup:`2`. It runs from (10.12, 5.44)
to (2,974.82, 1,487.84) in a die of 2,986.56 by 1,493.28 um, which is exactly
2:1. The floorplan database reads 46.06% after the scan swap and the taps
(place-01).

The RTL was frozen, and from RTL freeze on the outline is fixed. The die
(2,986.56 by 1,493.28 um) and the core (2,964.70 by 1,482.40 um) are set as
numbers in the flow's settings and are no longer derived from the cell count.
The derivation above is kept as the record of how they were chosen. A later
change to the RTL needs a reason from a report, a review or a failing test.

After the freeze the RTL was changed once, for R8 of the Valga-ACQ design
review. Every carry chain over 8 bits within one stage, counters included,
became a prefix adder. The layout was then rebuilt from synthesis with the
same scripts and settings, and the outline did not change. The change leaves
the behaviour alone, as the bench and mutant results show. The eleven bench
runs pass as before with 8,192 cycles per hypothesis, and the bench still
catches 28 of the 30 mutants and 17 of the 20 in control logic (bench-01,
signoff-03).

Placement of the macros
~~~~~~~~~~~~~~~~~~~~~~~

::

                              north edge, no pins
   +------------------------------------------------------------------------+
   |  27 um gap for the tied port 1 pins                                    |
   |  [   u_ram0 32x512   ]   [   u_ram1 32x512   ]                         |
   |                                                                        |
   |  channel: wipeoff, capture read side, delay-line write sides           |
   |                                                                        |
   |  [delay1024] [   delay512   ] [delay256] [delay128] [accum ram]        |
   |                                                                        |
   |  south band: butterflies, twiddles, flop delays, squares,              |
   |  read-add-write, peak detector, port registers, register file (east)   |
   +------------------------------------------------------------------------+
      sample bus | result stream | register port | test   (south edge)

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
     - Contents
   * - north gap
     - 24.2
     - routes to the capture RAMs' idle port 1 pins (20 um asked, the rest
       from the macro's edge alignment)
   * - north row
     - 416.54
     - u_ram0 and u_ram1 in R0, port 0 facing south, 60 um from the west
       edge and 60 um apart
   * - channel
     - 101
     - wipeoff, capture read side, the write-data routes of the delay lines
   * - middle row
     - 397.5 to 446.46
     - the five ring macros mirrored (MX), top edges aligned at y = 946.1 um,
       so their south edges lie between y = 499.6 and 548.6 um
   * - south band
     - 494 to 543
     - butterflies, twiddle multipliers, flop delays, squares, read-add-write,
       peak detector, port registers, register file at the east end

The south band holds about 0.40 mm\ :sup:`2` of the 0.46 mm\ :sup:`2` of
standard cells. The non-macro area averages only 17% standard-cell density
(0.51 mm\ :sup:`2` over about 3.0 mm\ :sup:`2`), and we allow the south band
about 30% because the FFT's wide datapaths and the channel mouths need room to
route. That gives 0.40 / 0.30 / 3.05, about 440 um. The floorplan script sets the
north gap and a 100 um channel and aligns the middle row by its top edges, on
the grid the SRAM rings need, which leaves the south band 494 um under the
tallest macro (u_delay1024) and 543 um under the 256-word ones.

The middle-row macros are mirrored about the x axis so that dout1 faces the
south band where the butterflies sit. The port 0 write pins then face north
and are reached round the macro ends through the 60 um channels, and the port
0 controls stay on the west edge of each macro and port 1's on the east. The
mirror moves a few address pins (and the 32x256 macro's clk0) to the north
side, and the longest of those routes is budgeted below. Macros are placed on the
site grid, in data-flow order, and their halos carry soft placement
blockages so that the channel mouths keep room for the routes.

The capture RAMs stay in R0 with port 0 facing south towards the channel,
where the wipeoff reads them. Their port 0 controls are on the west edges,
which is why each has 60 um of free space to its west, and their tied port 1
pins are on the north and east edges, served by the north gap.

Middle-row width
~~~~~~~~~~~~~~~~

The middle row holds 455.3 + 683.1 + 3 x 479.78 = 2,577.74 um of macros. Four
60 um channels between them and a 60 um channel at each end for the edge
control pins add 360 um, so the row fits if

   W\ :sub:`core` >= 2,577.74 + 6 x 60 = 2,937.74 um.

The inequality fails if the core comes out below 4.32 mm\ :sup:`2`
(2,937.74\ :sup:`2` / 2), that is below 1.985 mm\ :sup:`2` of counted area at
46%. With the macros fixed at 1.629 mm\ :sup:`2`, that needs the synthesized
cells to come out more than about 35% below their estimate. They came out 29%
below it, and the core is 2,964.70 um wide, so the row fits with 27 um to
spare and u_accum.u_ram stays in it (place-01). The spare width is left at the
east end beside the register file. The floorplan script checks the inequality
on every run and takes the fallback below if it fails.

If it fails, u_accum.u_ram moves to the north row, 60 um east of u_ram1,
mirrored like the middle row, with the read-add-write logic in the channel
below it. The north row then needs 60 + 2 x (683.1 + 60) + 479.78 + 60 =
2,085.98 um and the middle row 2,397.96 um. Both fit any core at 46%, which
is at least 2,660 um wide from the macros alone. The accumulator's loop and address wires then get the same
budgets as below, checked again on that floorplan.

Pins
~~~~

All 197 signal pins are on the south edge, in the order of the interface
specification: sample bus, core clock and reset, result stream, register port,
host clock and reset, then the test pins, west to east with bits ascending.
The sample bus pins sit at the west end, below the channel that the bus takes
north between u_delay1024 and u_delay512. The result stream pins sit under the
peak detector and the register port at the east end beside the register file.
At 197 pins over 2,986.56 um the average pitch is 15.2 um, so the floorplan
script can keep each group under its logic without crowding. No pin is on
another edge.


Power grid and IR drop
----------------------

The grid uses met1 rails along the rows, met4 vertical straps and met5
horizontal straps. Signals use met1 to met4 only, and met5 carries supply
alone. The SRAM rings (vccd1, vssd1) are joined to the met4 and met5 grid by a
macro grid, and the met5 straps cross the macros, whose obstructions stop at
met4. The block's supply pins are its met5 straps, and the IR-drop analysis
feeds each strap at its west and east ends, where the chip grid continues.

The limit is 3% of the supply on each rail. We budget against the lower
supply of the slow corner, 3% of 1.60 V = 48 mV, which also covers the
typical 1.80 V.

**Current.** Each SRAM is taken at 4 mW, the specification's estimate, which
is 2.2 mA at 1.8 V and 28 mW for the seven. For the logic we estimate 60 mW
during a search at the typical corner. The clock part dominates it: 8,400
flops each take about 0.040 pJ of internal clock energy per cycle (sdfxtp_1,
typical Liberty) and switch about 5.7 fF of pin and wire at 1.8 V, about
40 mW at 81.92 MHz. The data part is about 11 mW at an average of 0.2 toggles
per cell per cycle and 0.018 pJ per toggle, and the clock buffers make up the
rest. The total is about 88 mW, 49 mA. Sign-off measured 108.2 mW at the
typical corner on the workload run, about 60 mA, of which the clock tree
takes 14.4 mW (signoff-04). The SRAMs' share of it rests on the
specification's 4 mW each and their typical Liberty, so the total is an
estimate.

**met5.** The straps are 3.2 um wide at a pitch of 108.8 um (forty rows) for
each net, with each VDD strap 54.4 um above a VSS strap, 13 VDD straps in all
and the north pair below.
A strap has 0.0285 / 3.2 = 0.0089 ohm/um, 26.6 ohm over the 2,986.56 um
width, and a strap fed at both ends with a current I drawn evenly along it
drops I R / 8 at its middle. Spread evenly over the 13 straps, the estimated
49 mA is 3.8 mA a strap and drops about 13 mV. If the south band drew 70% of
the logic current through its own four straps alone, with no help from the
met4 straps that join them to the rest, its worst strap would carry 5.7 mA
and drop about 19 mV, still under half the budget.

**North strip.** The capture RAMs end 19 um below the core's north edge,
and their obstructions cut the met4 straps of the seven rows above them off
from the met5 straps below. The grid script gives that strip a VDD and VSS
pair of its own, centred in the strip at 1,474.82 and 1,481.62 um and run
out to both die edges like every other strap. Without it the grid generator
added a pair of its own that stopped at x = 1,556 um, where the met4 straps
reach the main grid again, so the chip's grid could not meet it at the east
edge (route-02).

**met4 and met1.** The met4 straps join every met5 strap, so no met4 segment
carries current further than one met5 pitch, and its drop is well under a
millivolt. The met1 rails (0.48 um, 0.26 ohm/um) are fed by the met4 straps.
At a met4 pitch of 55.2 um (120 sites), a rail segment in the south band
carries about 2.5 uA over 14 ohm and drops about 4 uV. We therefore set the
met4 straps at 1.6 um every 55.2 um, where half that pitch would take twice
the met4 tracks for no measurable gain.

The static IR-drop analysis at sign-off, which includes the vias and the
SRAMs' own rings and feeds all 29 straps at both ends, found a worst drop of
13.3 mV, 0.74% of the supply, at the 108.2 mW of the workload run
(signoff-04). Because the SRAMs' part of that
power is an estimate, so is the drop.


Timing budget
-------------

At the slow corner a core_clk cycle of 12.207 ns loses 0.37 ns to uncertainty.
A scan flop (sdfxtp_1) costs 0.72 ns from clock to Q and 0.41 to 0.47 ns of
setup, and the sign-off's 5% OCV takes 5% of each data path. A full adder
carry (fa_1, CIN to COUT) takes 0.85 ns, so a ripple carry longer than about
8 bits leaves too little of the cycle for the rest of its stage. Every
twiddle multiplier is pipelined into at least three stages, and every carry
chain longer than 8 bits within one stage is written as a prefix adder. The
accumulator's squarer is the exception to the first rule: a magnitude of
2,048 or more saturates the power anyway, so it squares only 11 bits, in one
stage, and that stage has the block's smallest slack (1.088 ns, signoff-04).
In the estimates below a prefix adder costs an xor2 for propagate and
generate (0.40 ns), one a21o per level (0.35 to 0.45 ns) and an xor2 for the
sum (0.39 ns), all from the slow Liberty at about 9 fF load. Beside each
estimate the tables give the routed slack at the slow corner from the
sign-off timing of the routed block (signoff-03), taken as the worst setup
slack at the path's own end registers or pins.

Loops without a pipeline register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Logic in the cycle
     - Estimate (ns)
     - Slack estimate (ns)
     - Routed slack (ns)
   * - stage 11 butterfly, delay 1
     - 15-bit subtract (4 prefix levels), delay-input mux
     - 4.00
     - 7.4
     - 1.37 or more
   * - stage 10 butterfly, delay 2
     - 14-bit subtract (4 prefix levels), delay-input mux
     - 4.00
     - 7.4
     - 1.79
   * - chip NCO
     - 13-bit phase add (4 prefix levels), LFSR step mux
     - 4.21
     - 7.1
     - 4.83
   * - slot match
     - 11-bit window subtract, zero test of bits 10:3, lowest-slot select
       over 14, word select
     - 6.91
     - 4.5
     - 1.85 (accumulator), 2.10 (peak read)
   * - peak compare
     - 24-bit compare (5 prefix levels), decision, fan-out to the state
       muxes
     - 4.77
     - 6.6
     - 2.39

Each estimate includes the clock to Q and the 5% derate. The slack is what
remains after setup and uncertainty. The butterflies with delays 1 and 2 hold
only their delay registers in the loop, so the subtract and the mux into the
delay must fit one cycle. The NCO's fraction and LFSR step are a one-cycle
recurrence. The slot match starts from a register holding the bin (the
position counter for the accumulator, and START(s) + o formed a cycle ahead
for a peak read) and ends at the word address register. The peak compare
reads and writes the slot state in one cycle. All five have several
nanoseconds of margin as prefix adders, where a ripple carry would miss
(the 15-bit subtract alone would take about 13 ns).

After routing all five meet timing, but none keeps the margin that was
estimated, and the NCO comes closest. The worst path into the stage 11 delay
register starts at twiddle 5, so the loop itself has at least the 1.37 ns
shown. The routed slacks of the slot match are at its word address registers
(u_accum.s1_address from the position counter, u_accum.queue_word for a peak
read), and that of the peak compare is at the slot-state ring (u_peak.second,
from the search position). The worst path of the whole block, 1.258 ns in
signoff-03 and 1.088 ns in signoff-04,
runs from the registered magnitude of a bin's real part (u_accum.s2_re)
through nine full adders of the 11-bit squarer (fa_2, about 0.7 to 0.8 ns
each) into u_accum.s3_re_square. The worst path of signoff-02, inside
twiddle 1, runs from the coefficient register through the Booth row select
and five full-adder levels of the carry-save tree (fa_1, about 1.1 to 1.2 ns
each) into the sum register (u_fft.u_p1.sum_im), with no carry chain on it,
and now has 1.382 ns. The
path from twiddle 4 into the stage 9 butterfly, the worst of signoff-01, now
has 1.518 ns (signoff-03).

SRAM read path
~~~~~~~~~~~~~~

The macros give read data after the falling edge, at T/2 = 6.10 ns, plus an
access time of 0.34 to 0.53 ns from their typical Liberty at the load range of
the table. We derate the macros' arcs by 10% as a stand-in for the missing
slow view, so the latest data arrives at 6.10 + 1.1 x 0.53 = 6.69 ns after the
rising edge (32x512, the slowest). The read-data register needs it by
12.207 - 0.37 - 0.41 = 11.43 ns, which leaves 4.7 ns. This figure is an
estimate, because it rests on the typical view. If the real slow-corner
access were twice the derated value the margin would still be 4.2 ns. After
routing the worst read-data register has 3.99 ns (u_fft.s3_delay_out behind
u_fft.u_delay256) and the capture's worst 4.12 ns (u_capture.data0_q behind
u_capture.u_ram0), again estimates on the typical view (signoff-03).

The binding limit on this path is the load, not the time. dout0 and dout1
allow at most 27.56 fF, which after the register's 1.6 fF pin is 120 um of
met3, 175 um of met4 or 190 um of met2. Every read-data register therefore
sits within 100 um of its pins.

SRAM address slew
~~~~~~~~~~~~~~~~~

The macros' Liberty sets a 0.04 ns limit on the slew at their address and
mask pins. It measures slew from 10 to 90% of the swing, where the cells'
Liberty measures from 20 to 80%, so in the cells' measure the limit is
0.030 ns. A pin is 6.89 fF. At the slow corner clkinv_8, the strongest
approved inverter, gives 0.031 ns into the pin alone with a sharp input,
before any wire, and the buffers are weaker (a buf_8 gives 0.049 ns into
8.9 fF). No approved driver therefore meets the limit at the slow corner.
The pin capacitance and the limit come from the macros' typical-only view.

We still drive each switching address pin as sharply as the approved cells
allow, with its own clkinv_8 at the pin and a buf_8 that keeps the
inverter's input sharp. The inverter's output slew grows with its own input
slew, and the buf_8 gives 0.078 to 0.086 ns into the inverter's 20.4 fF for
any input slew from 0.1 to 0.6 ns. Both cells are instantiated in the
wrappers and placed by a script ahead of repair, because repair can only
resize the clkinv_8, which is already the largest allowed size. The mask pins
are tied high and do not switch. Three layouts of the driver were tried
(route-01, signoff-01), and the last was measured again on the layout rebuilt
after the prefix adders (signoff-02) and after the clock tree change
(signoff-03):

.. list-table::
   :header-rows: 1

   * - Driver layout
     - Worst pin slew at ss (ns)
   * - inverter fed from the logic (repair had shrunk the buf_8 and left it
       there)
     - 0.202
   * - buf_8 beside its inverter
     - 0.047
   * - buf_8 behind its inverter, inverter at the pin edge
     - 0.0456, rebuilt 0.0471, new tree 0.0455

With the last layout the 104 switching address pins read 0.0402 to
0.0455 ns at the slow corner in both modes, and the typical and fast corners
pass (signoff-03). The 0.04 ns limit is therefore missed at the slow corner
for the reason above, by every approved driver.

The flow has always timed the macros with a run-time copy of their Liberty
that drops the 0.04 ns limit, because repair stops on it. Sign-off now lists
the 104 pins as macro pins with a limit that no cell meets, and holds them to
the SDC's transition limit of 1.0 ns instead (below). The listing's reason
gives the view's range and the measured worst figure. The macros' tables
stop at 0.04 ns of input slew, so their setup, hold and access times at
these pins are extrapolated from the last table point. We treat the SRAM pin
timing as an estimate, like the rest of the macros' typical-only timing. The
10% derate on the macros' arcs is the only allowance made for it, and the
SRAM paths keep 4 ns of setup slack (SRAM read path, above).

Transition limit
~~~~~~~~~~~~~~~~

The SDC of both modes sets one transition limit, 1.0 ns, on every net of the
block, clock nets included, and the flow repairs to it at every stage. The
cells' Liberty tabulates delay at input transitions of 0.01, 0.028, 0.079,
0.224, 0.630, 1.775 and 5.0 ns and sets its own default limit at 1.5 ns.
Between 0.63 and 1.775 ns the slow-corner delay of a gate rises by about
0.3 ns for every nanosecond of input transition (nand2_1 from 0.445 to
0.788 ns at 12.6 fF, fa_1 from 0.637 to 0.944 ns at 13 fF, buf_2 from 0.415
to 0.692 ns at 5.5 fF). Our stage estimates above assume transitions of about
0.3 ns. A net at 1.0 ns therefore costs the gate behind it about 0.2 ns more,
a fifth of the smallest routed setup slack (1.088 ns, signoff-04), where a
net at the Liberty's 1.5 ns would cost 0.36 ns. The limit is 8% of the
core_clk period and stays inside the tables' second-last interval, so no
delay is extrapolated. A tighter figure would buy little: on the layout of
signoff-03, 1,497 pins were above 0.75 ns and only 65 above 1.0 ns at the
slow corner, all on long nets into SRAM data inputs and the clock gates'
enables (worst 1.18 ns at u_capture.u_ram1 din0[19], measured on sign-off's
parasitics in a session of our own).

The clock pins meet the sign-off's own 150 ps at the typical corner, far
inside 1.0 ns, so no separate limit is set for clock paths.

Long wires
~~~~~~~~~~

Some routes are long by design, because the macros' pins face away from the
logic that drives them. We budget them with the flow's layer RC (from the
technology LEF sheet resistance and the platform's RC settings) and the slow
Liberty.

.. list-table::
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - 0.5 RC of 1 mm (ps)
     - buf_8 every 400 um (ns/mm)
     - Slew (ns)
   * - met2
     - 0.893
     - 0.136
     - 61
     - 0.83
     - 0.17
   * - met3
     - 0.157
     - 0.215
     - 17
     - 0.97
     - 0.25
   * - met4
     - 0.157
     - 0.148
     - 12
     - 0.82
     - 0.18

At these lengths the wire's own RC delay is small. What costs is the 150 to
215 fF per millimetre that the driver must charge, so an x8 buffer every
400 um keeps the slew under 0.25 ns at about 1 ns/mm, which we use for every
budget below. A single buf_8 can drive a whole millimetre of met4 in 0.48 ns,
but with a 0.38 ns slew.

.. list-table::
   :header-rows: 1

   * - Path
     - Length
     - Estimate (ns)
     - Slack estimate (ns)
     - Routed slack (ns)
   * - accumulator loop, read-data register through the add and clear mux
       round u_accum.u_ram to din0
     - about 1.0 mm
     - 5.09 + 0.11 setup
     - 6.6
     - 1.76 (estimate)
   * - delay-line write data, write-data register round the macro to din0
       (u_delay512 the longest)
     - up to 1.1 mm
     - 1.91 + 0.11 setup
     - 9.8
     - 10.53 at u_delay1024, 10.62 at u_delay512 (estimate)
   * - sample bus, pin register to the capture's write-data register
     - about 1.3 mm
     - 2.12 + 0.47 setup
     - 9.2
     - 10.38
   * - accumulator read address, register to the north-side addr1 pins
       through buf_8 and clkinv_8
     - about 0.65 mm
     - 1.85 + 0.11 setup
     - 9.9
     - 8.81, worst of all addr1 pins (estimate)

The accumulator loop is the one-cycle read-add-write above. Its read-data
register sits under dout1 on the south side, and the adder's result must go
round the east or west end of the macro to din0 on the north side. The delay
lines write through a register at the butterfly, so their wire is a
register-to-pin path. The sample bus is pipelined, with one register at the
pins and one at the capture RAMs, and each part fits a cycle easily. The
accumulator's read address pins that the mirror puts on the north side (four
bits at x = 414 um in the macro, three on the east edge near the top) are
reached round the east end. The SRAM input pins use the macros' typical setup
of 0.103 ns with the 10% derate.

The routed slacks that end at SRAM pins rest on the macros' typical view and
are estimates. The accumulator loop keeps 1.76 ns against the 6.6 ns
estimated, with its worst path from the read-data register (u_accum.read_data)
through the adder to din0. The other three keep 8.8 to 10.8 ns (signoff-03).

Hold
~~~~

Hold is checked at the fast corner with 50 ps uncertainty and is fixed with
buffers alone, because delay cells are not allowed. At the fast corner a
buf_1 gives 61 ps for 3.75 um\ :sup:`2`, the most delay per area of the
allowed cells. The limit was 8% of the standard-cell area up to release
1.0 and is 1% from release 1.1 on, which on the routed block's
0.38 mm\ :sup:`2` of standard cells is about 3,840 um\ :sup:`2`, room for
about 1,000 buf_1 and about 60 ns of added delay in all.

We expect far less. A scan flop gives 0.21 ns from clock to Q at the fast
corner, against a hold requirement of -0.06 to -0.13 ns on its scan input, so
a scan hop stitched by location needs a buffer only where the local skew
exceeds about 0.2 ns. The 368 signal inputs of the seven macros have a hold
requirement of -0.056 ns in the typical view, and their drivers include the
address buffers and inverters. If each macro input needed three buf_1, that
would be about 1,100 buffers, 0.9% of the area. A hold repair that asks for
more than about one buffer per scan flop points at clock skew, and the tree is
fixed instead.

The hold repair of the routed block added 324 buffers with 1,411 um\ :sup:`2`,
0.38% of the standard-cell area, far below one per scan flop. The worst hold
slack at the fast corner is 0.113 ns, and the clock skew is 0.43 ns
(signoff-03).


Throughput
----------

The wipeoff reads a snapshot word every eight cycles and uses two samples a
cycle, so 16,384 samples take 8,192 cycles. The FFT takes one sample a cycle,
four segments of 2,048. The accumulator handles one bin a cycle and updates
at most 112 per segment. The peak detector needs 112 reads per hypothesis,
and port 1 is free in at least 7,744 cycles of each. None of them waits for another, so
a hypothesis costs exactly 8,192 cycles in steady state, and a full search of
1,022 hypotheses takes 1,022 x 8,192 = 8,372,224 cycles, 102.2 ms at
81.92 MHz, plus the pipeline latency and the fourteen records. The capture
before it takes 81,920 cycles (1.0 ms) at the packer's rate.

The workload run of the testbench measures the interval between the
completions of consecutive hypotheses in a sustained search of 24 hypotheses,
which the limits hold to 8,192 cycles at most. It measured 8,192 cycles per
hypothesis (bench-01, signoff-03). The search latency is not measured by any
run so far.


FFT length
----------

FFT_POINTS is the sizing parameter of the block, with the allowed values
1,024, 2,048 and 4,096. The rule is to take the value whose placed cell count
is nearest 36,000. The RTL is first synthesized whole at 2,048 points, and
FFT_POINTS is decided from that count before the outline is fixed. The cost
per hypothesis is 8,192 cycles at every length, because the segment count
changes with the length.

.. list-table::
   :header-rows: 1

   * - FFT_POINTS
     - 1,024
     - 2,048
     - 4,096
   * - segments per hypothesis
     - 8
     - 4
     - 2
   * - bin width
     - 8 kHz
     - 4 kHz
     - 2 kHz
   * - stages, nontrivial twiddles
     - 10, 4
     - 11, 5
     - 12, 5
   * - SRAM delays
     - 512, 256, 128, 64
     - 1,024, 512, 256, 128
     - 2,048, 1,024, 512, 256
   * - output part width
     - 14 bits
     - 15 bits
     - 16 bits
   * - sum of segments at 22-bit power
     - 25 bits
     - 24 bits
     - 23 bits
   * - span of an 8-bin window
     - 64 kHz
     - 32 kHz
     - 16 kHz

Neither alternative is free. At 1,024 points the sum of eight segments needs
25 bits, so the power would saturate at 21 bits to keep the 24-bit record
field. At 4,096 points the first two delays (2,048 words of 8 bits and 1,024
words of 10 bits) need two macros each, nine in all instead of seven. Any
value other than 2,048 also changes the bin width, the START values of the
frequency plan and the floorplan, so it is reviewed like any change to this
plan.

.. list-table::
   :header-rows: 1

   * - At 2,048 points
     - Figure
   * - synthesized cells (synth-01)
     - 21,602
   * - synthesized cells with the prefix adders (signoff-03)
     - 21,731
   * - placed cells after routing (signoff-04)
     - 25,918
   * - FFT_POINTS chosen (synth-01)
     - 2,048

We kept 2,048. At 1,024 points the FFT loses a stage and a twiddle
multiplier, which takes the block still further below 36,000 cells. At 4,096
points the first two delays no longer fit the macros they use now, and the
extra delay macros do not fit the seven-macro floorplan of the hand-off. The
36,000-cell figure is therefore not met. The block is smaller than planned,
which leaves margin in routing and in the hold-buffer budget.


Release 1.3: search abort as an ECO
-----------------------------------

A full search takes about 102 ms, and in release 1.2 only core_rst_n stops
it. That reset also clears SNAPSHOT and leaves the snapshot memory undefined,
so the receiver has to capture again. Release 1.3 adds the abort command of
revision 2 (interface specification, section Abort), which stops a capture or
a search and keeps the snapshot. The change goes in as an ECO on the signed-off
1.2 routed database, so the 1.2 closure, its clock tree and the chip team's
timing views stay. The tree's trim is not run again, because in 1.2 it settled
on other results after small netlist changes (up to 0.79 ns of skew).

Frozen design and patch
~~~~~~~~~~~~~~~~~~~~~~~

The frozen design is release 1.2's rtl/, model/, tb/, tests/, constraints/,
design.json, the synthesis script and the layout scripts of flow/. ``make``
still builds release 1.2 from them, and the rebuilt database gives the
signoff-10 figures exactly (eco-02). Every change of revision 2 to the RTL,
the model, the testbench and the test cases is one unified diff,
eco/abort.patch. make copies the frozen files into build/abort/src, applies
the patch there and points the copy's design description at the copy. The
copy is synthesized with the frozen script, and that netlist is the one that
sign-off's equivalence check compares the ECO netlist with. The constraints
need no change: the new crossing register (u_regs.hold_abort_q) is timed by
the clock-to-clock bounds of 1.2, and the new core registers are ordinary
core_clk registers.

How the abort works
~~~~~~~~~~~~~~~~~~~

The ABORT bit crosses with the held command under the existing request and
acknowledge (u_regs.hold_abort_q beside hold_capture_q, the core copy
u_regs.cmd_abort beside cmd_capture), and ABORTED returns as bit 15 of the held
status. No synchronizer is added. The sequencer takes an abort in any state.
In a capture it goes straight to its abort state. In a search it first asks the
peak detector, which decides on its own copy of the request, because only it
knows whether the result stream has been committed. It takes the abort only
if res_valid is low and neither send_start, sending nor results_done is
set, and it answers through a register (u_peak.abort_q, read as
abort_taken). An abort that reaches it up to two edges before res_valid rises
is therefore ignored, which keeps the outcome at all fourteen records or none.

On a taken abort the sequencer raises its clear (u_seq.abort_clear) for
fourteen cycles. Each unit copies it into a register of its own (abort_q),
so the clear is not one net timed across the die in one cycle. The search
gates stay open until the clear has been clocked in, and close 16 edges after
the abort state's entry. From the core's command to idle with both gates
closed takes 20 core_clk cycles (244 ns). With the synchronizers and the
status return, BUSY reads 0 within about 0.6 us of the write's acknowledge,
and within 0.95 us at the specification's 32-cycle status bound, against the
2 us of the specification.

Two conditions now hold the core's command acknowledge after the request
falls, so that the next CTRL write waits as it waits for any command in
flight. The first holds it while an abort is being carried out, so a command
written right after an abort reaches an idle core and is taken. The second
holds it until the held status carries the new command's echo. Without it,
two commands written about 140 ns apart (SEARCH, then ABORT) let the host
clear BUSY on a status word from before the first command, whose one-bit
echo equals the second's. Release 1.2 has the same fault for two commands
written back to back (it clears BUSY early while the search runs). It is
mended in 1.3 only.

Registers the abort clears
~~~~~~~~~~~~~~~~~~~~~~~~~~

A cleared register R keeps its 1.2 logic and takes the clear last, so its next
state is exactly abort_q ? value : its 1.2 next state. Where R has a load
enable, the clear acts through the enable too (E1). Six registers are cleared,
none behind a bank gate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Register
     - Value
     - Load enable
     - Effect
   * - u_capture
     - active_q
     - 0
     - yes
     - stops storing words
   * - u_wipeoff
     - setup_q, stream_q
     - 0
     - yes
     - stop the phase setup and the snapshot reads, so z_valid falls five
       edges later
   * - u_fft
     - restart
     - 1
     - no
     - the existing restart returns the stage counters, fill and drain counts
       and out_valid to their start values
   * - u_peak
     - rd_req, sending
     - 0
     - yes
     - no new sum reads, and the result stream can never start

Every other register is reloaded by the next start, loads every cycle from a
source that the clear has stopped, or holds data that the next search writes
before it reads. The table below gives the state that outlives an abort and
why it is safe.

.. list-table::
   :header-rows: 1

   * - State
     - Why no clear
   * - capture write address, word count and write enables
     - the first store of the next capture loads address 0 with its write
       enable, so an abort between two sample words (E1) leaves nothing
       half-way
   * - wipeoff counters, LFSR and phase
     - the next start loads them
   * - wipeoff valid pipeline
     - shifts every cycle from stream_q
   * - FFT data, ring addresses and delay memories
     - not reset in 1.2 either; the output is valid only after the pipeline
       latency from the first sample, as after a core reset
   * - accumulator bank parity, queues and position
     - the next start loads them
   * - accumulator pipeline flags and sums_ready
     - load every cycle; with the transform restarted and no new read
       requests they are all 0 within 11 edges of the abort state's entry
       (7 seen in simulation), before the gates close at 16
   * - accumulator sums in the RAM
     - the first segment of each hypothesis writes through the clear mux, and
       every word read was written in the same hypothesis
   * - peak detector read indices and window
     - the next start loads them, or offset 0 of every slot does
   * - slot ring
     - the first update of each slot (index 0) writes every field that is
       read before its next write; earlier turns only rotate stale entries
   * - res_valid, res_data, remaining
     - res_valid is 0 when the abort is taken and cannot rise while sending
       is 0; remaining is loaded when the stream starts

Seventeen registers are new: hold_abort_q, cmd_abort and bit 15 of
status_hold_q and status_q in the register file, the abort state bit, a
four-bit counter, abort_request, abort_clear and st_aborted in the
sequencer, abort_q in the capture, wipeoff and FFT units, and
abort_request_q and abort_q in the peak detector.

Netlist patch
~~~~~~~~~~~~~

No tool computes a functional patch, so eco/netlist_patch.py derives it from
the patched RTL. It reads release 1.2's synthesized netlist, the patched
copy's and the start database's own netlist into one graph of canonical
functions, cut at registers (by their RTL names), ports and macros. Every
register's next state, every output and every macro input of the patched
netlist is compared with the start's. Where the structures differ, random
simulation and then ABC's equivalence check decide, so logic that synthesis
only rebuilt is not taken for a change. The start's own netlist is read
directly, because repair's inverter pairs changed what some 1.2 instance names
compute.

A changed register whose new function is abort_q ? value : old gets one gate
at D, and the abort on its enable net at the net's driver if it has a DE pin.
These clears must agree with the ones that Yosys finds in the patched RTL and
with eco/netlist_clears.txt, or the generator stops. Where one new function on
an existing start net mends many changed registers, only that net's loads move
to a copy of it. This mends the CTRL command decode (394 registers) and the
srch_* bank's enable (174 registers). Everything else is a copy of the patched
netlist's fan-in cone, cut wherever a start net already has the same function.
Start cells left without loads are removed, spare_* never. The new registers
are created as scan flops with their RTL names, each clocked from the leaf of a
start register of the same clock and gate, and the layout script then chooses
the leaf by margin.

.. list-table::
   :header-rows: 1

   * - Cells of the patch
     - Estimate before the run
     - ECO (eco-02)
   * - new registers
     - 17
     - 17
   * - clear gates at D
     - 6
     - 6
   * - enable ORs
     - 0 (no cleared register has a DE pin)
     - 0
   * - copied and rectifying logic
     - 181
     - 181
   * - added by the patch
     - 204
     - 204
   * - start cells removed
     - 90
     - 90
   * - added by repair
     - about 5 (the RTL's estimate of the abort fanout)
     - 38

The largest copies are the read data bits 0, 1 and 15 (62 cells, the ID and
ABORTED) and the PROGRESS counter (31 cells). The RTL's own estimate, before the
generator existed, was about 175 cells (150 to 220).

Layout
~~~~~~

The start is release 1.2's final database, rebuilt by ``make`` from the frozen
files. Fill is removed first. New cells go into free sites beside their
connections with every start cell locked, and fill goes back last, so filler
cells that the new cells displace are the only start cells that change place.
Each new register is a scan flop stitched into the nearest chain of its own
clock, ahead of its nearest chain neighbour. It hangs on a leaf of the branch
its neighbours use (hold_abort_q behind a register file gate whose enable is
``send``), chosen by margin: the leaf holds neither corner's earliest nor latest
register and keeps at least 15 ps of clock-pin slew in hand after about 8 ps
for the new pin (E2). The skew shares at both corners and the clock-pin slew
are measured on global routes before detailed routing and again on the
extracted draft, where the 1.2 size-only trim would run if the fast corner's
share had risen above the slow corner's. It was not needed. Repair works on
the new nets with new cells only. Then the router runs incrementally, with the
wires of every touched net destroyed, and fill, the supply connections and the
GDS follow.

Spare cells
~~~~~~~~~~~

520 spare cells, 2% of the placed cells, stand in 52 clusters on a grid over
the south band and the channel, where nearby logic is at least 10% dense. Each
cluster has a nand2, a nor2, two inverters, a mux2, an a21oi, an o21ai, a
buffer and a scan flop with reset (sdfrtp), with inputs tied through its own
conb_1 (padded against npc.2) and outputs open, all named spare_*. A spare flop
has its clock, data, scan and scan enable pins tied low and its reset held
inactive, and is in no chain: full scan covers every flop that serves the
function, and a spare serves none until a metal change connects it. Sign-off
sees the spares as follows (signoff-12): structure passes with their open
outputs; equiv and rtl compare register next states and outputs, which the
spares do not touch; timing finds no clocked path through them; power counts
their leakage; the frozen check counts each spare flop as a new clock sink, so
spare_* stands under the frozen table's exceptions. The scan flush script lets
a flop named spare_* stay out of the chains only when its clock pin is driven
by a tie cell.

Sign-off
~~~~~~~~

signoff/valga_acq_eco.toml includes the block's limits unchanged. Its frozen
table, generated from the patch's manifest by eco/frozen_table.py, takes
release 1.2's final layout as the start and keeps pins, pin order, outline,
placement, clock tree and met5, with the 90 removed start cells, the 17 new
registers and the spares as exceptions. Its own targets are those below, as
goals or in the project's own scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (signoff-10)
     - 1.3 target
   * - function
     - revision 1
     - revision 2; every 1.2 test passes on the patched RTL, its netlist and
       the ECO netlist
   * - cells added by the patch, spares apart
     - 
     - at most 1,000, with the estimate written before the run
   * - start cells moved
     - 
     - none
   * - spare cells
     - none
     - about 2% of the placed cells
   * - setup ss func, hold ff, hold buffers
     - +1.233 ns, +0.076 ns, 0.76%
     - at least +1.088 ns, met, at most 1%
   * - insertion, skew, fast-corner share, clock-pin slew
     - 3.437 ns, 0.272 ns, 7.6% against 7.9%, 141.3 ps
     - at most 3.7 ns and 0.35 ns, the share at ff not above that at ss,
       under 150 ps
   * - power, clock power, typical, workload
     - 92.39 mW, 11.14 mW
     - at most 100.0 and 13.0 mW, and within 1% of 1.2 (93.31 and 11.24 mW)
   * - static IR drop
     - 0.67%
     - under 3%


Release 1.4: dropped-command status, as a metal-only ECO on the 1.3 layout
--------------------------------------------------------------------------

Revision 2 drops a capture or search command that reaches a busy core and
gives the host no sign of it. Release 1.4 adds STATUS bit 16 DROPPED of
revision 3 (interface specification, sections Commands and Status), with ID
0x5641_4303, as a metal-only ECO on the signed-off 1.3 layout. Every start
cell keeps its master, place and orientation, fill included, and the new logic
uses the spares that 1.3 placed for this. Only the contact-to-metal, metal and
via masks change.

Frozen design and patch
~~~~~~~~~~~~~~~~~~~~~~~

The frozen design is release 1.2's files with release 1.3's patch, netlist
patch generator, ECO layout scripts and sign-off configuration. ``make``
rebuilds the 1.3 database from them at the pinned thread count (NUM_CORES = 8),
and the rebuilt start must give the figures of signoff-12. The 1.3 generator
is locked and stays as it is (M4). Revision 3's change to the RTL, the model,
the bench and the tests is one more diff, eco/dropped.patch, which ``make
dropped-src`` applies after eco/abort.patch to a copy in build/dropped/src.
``make dropped-synth`` synthesizes the copy with the frozen synthesis script,
and that netlist is the reference for sign-off's equivalence check.

The RTL change is small. u_seq gains st_dropped, which loads on every capture
or search command that reaches it without ABORT and takes 1 if the state is not
idle, 0 if it is. A write with ABORT leaves it unchanged, and core_rst_n clears
it. In u_regs each status field has one named position, which the core's echo
compare and the host's STATUS read both use (M3). DROPPED goes above ABORTED at
bit 16 of the held status word and of STATUS, so the echo (bit 14) and ABORTED
(bit 15) stay where they are, and the held word grows to 17 bits. BLOCK_ID
takes the new ID.

A command written right after an abort finds the core idle only if the abort
took effect. After an ignored abort the next SEARCH arrives while records are
still being sent and is dropped, which revision 3 states and marks with
DROPPED (M2). Holding the acknowledge until the last record would stall the
register port while the sink holds res_ready low.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

eco/metal_patch.py (``make metal-patch``) imports the 1.3 generator's netlist
reader and proof unchanged. It derives the patch in these steps and writes it
as connect and disconnect commands with a manifest and an estimate, before any
layout run:

1. It compares the copy's netlist with 1.3's final netlist point by point
   (register next states and resets, outputs, macro inputs), by structure,
   then by random simulation and ABC's equivalence check.
2. A changed register keeps its start function, which a start net already
   carries, joined with the difference between old and new by OR, AND NOT or
   XOR, whichever is proved. The difference is an AND of up to four start
   nets where one exists, and ABC's logic from its truth table otherwise.
3. The difference enters at D, or at an input of D's driver that alone can
   force its output, whichever is cheaper to reach from a spare cluster.
4. Each new cone is cut at start nets proved to carry the same function, if
   their drivers can still reach a spare cluster.
5. ABC maps the logic above the cut onto the spare masters alone, and the
   mapped gates are proved equal to the cut cones.
6. Each gate and new register takes a free spare of its master, greedily and
   then by moves and swaps while the estimated wire falls. A connection beyond
   its driver's reach counts ten times over.
7. Each connection (wire at 0.21 fF/um plus pin load) is held against its
   driver's reach at ss, the load at which the output reaches the 1.0 ns
   transition limit from a 0.5 ns input, or the Liberty maximum capacitance
   if lower (34.0 fF for nor2_1, 29.4 for a21oi_1, 131.5 for buf_2 in
   eco-03). A spare may use 80% of its reach and an extracted start driver
   all of it. A longer connection takes a spare buf_2 on the way (M5).

A start cell whose output loses every load keeps its inputs connected and its
output open. In eco-03 the generator compared 9,187 points (6,817 equal by
structure, 2,368 proved equal). Two change, read data bits 0 (the ID) and 16
(DROPPED). Each becomes its old function OR an AND of nets, entered at input A
of eco_abort_cone_119 and at input B1 of _16183_. Three registers are new. No
start cell loses every load, because the nets that lose a load also feed the
new spares.

The estimate takes 25 of the 468 spares (ties aside) and leaves 443: 5 nand2_1,
3 nor2_1, 4 inv_1, 1 inv_2, 1 a21oi_1, 2 o21ai_1, 1 mux2_1, 3 sdfrtp_1 and 5
buf_2 for reach. They sit in clusters 6 (4 spares), 7 (7), 8 (6), 9 (5), 16 (2)
and 18 (1), all in the south band. The estimated wire is 5,249 um, the longest
connection 346 um and the highest load 88% of its driver's reach. st_dropped's
cone needs two o21ai_1 where a cluster holds one, so it spans clusters 6, 7 and
16 and takes three of the buf_2.

Clock, reset and scan of the new registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

eco/metal_connect.tcl sources the patch into 1.3's final database. Each used
spare flop takes the nearest leaf chosen by margin as in 1.3 (E2), on its
clock's free branch, because none of the three is behind a bank gate in the
patched netlist. RESET_B goes to the domain's reset net only where the patched
RTL's register has a reset (M1). Each flop joins the chain of its clock where
it adds the least wire and takes its successor's scan enable.

.. list-table::
   :header-rows: 1

   * - Register (spare)
     - Leaf, slew in hand (eco-03)
     - RESET_B
     - Scan, ahead of
   * - u_seq.st_dropped (spare_7_sdfrtp_1)
     - core_clk free branch leaf 33, 81.1 ps
     - core reset (net1960)
     - u_regs.cfg_first[9]
   * - u_regs.status_hold_q[16] (spare_8_sdfrtp_1)
     - core_clk free branch leaf 29, 78.4 ps
     - its tie, since status_hold_q has no reset
     - u_core_reset.stage1_q
   * - u_regs.status_q[16] (spare_9_sdfrtp_1)
     - host_clk leaf 8, 91.2 ps
     - host reset (net1864)
     - u_regs.hold_start_q[117]

Two core_clk chains grow to 1,086 and 1,090 flops and the host_clk chain to
435 (eco-03), and the record runs the scan flush again on the final netlist.

Routing, timing and antennas without cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nets whose pins changed lose their wires and are routed incrementally on
met1 to met4, globally in the connect stage and in detail by
eco/metal_route.tcl, with the router's antenna repair and diode insertion off.
Timing and electrical faults may be mended only by routing again, by another
spare, or by a spare buffer or inverter pair, and antennas only by lifting a
net's long runs to a higher layer. The route stage stops on any antenna
violation, and the record fails on any cell added, removed, resized or moved.

Nothing had to be mended in eco-03. On global routes the 59 nets new or with
changed pins left setup, hold and the clock figures at both corners as at the
start, with no slew, capacitance or fanout violation. Detailed routing reached
every pin with no antenna violation and changed the wires of seven
neighbouring nets too. All 353,908 cells, fill included, kept their masters
and places. eco/gds_layers.py compares every GDS layer with 1.3's, lists those
that differ and fails if a base layer is among them.

Sign-off
~~~~~~~~

signoff/valga_acq_metal.toml includes the block's limits unchanged. Its
frozen table takes 1.3's final layout as the start:

.. code-block:: toml

   [frozen]
   start = "build/flow/results/sky130hd/valga_acq/abort/6_final.def"
   keep = ["pins", "pin_order", "outline", "base_layers", "clock_tree"]
   layers = ["met5"]
   except = ["spare_7_sdfrtp_1", "spare_8_sdfrtp_1", "spare_9_sdfrtp_1"]

Its own targets are those below, as goals or in the project's own scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (signoff-12)
     - 1.4 target
   * - function
     - revision 2
     - revision 3
   * - frozen items, GDS layers that differ
     -
     - pins, pin order, outline, base layers, clock tree but the listed new
       sinks, and met5 frozen, with only mcon, metal and via layers differing
   * - cells added, removed, resized, moved
     - 763, 90, 0, 0
     - 0, 0, 0, 0
   * - spares used, left
     - 520 placed, none used
     - counted with the estimate before the run
   * - setup ss, hold ff, hold buffers
     - +1.233 ns, +0.076 ns, 0.76%
     - at least +1.088 ns, met, at most 1%
   * - insertion, skew, ff share against ss, clock-pin slew
     - 3.438 ns, 0.277 ns, 7.5% against 8.1%, 142.3 ps
     - at most 3.7 ns and 0.35 ns, ff share not above ss, under 150 ps
   * - power, clock power, typical, workload
     - 92.50 mW, 11.16 mW
     - at most 93.43 and 11.27 mW (within 1% of 1.3)
   * - static IR drop
     - 0.67%
     - under 3%
   * - sign-off
     -
     - SIGNOFF PASS for signoff/valga_acq_metal.toml under release bars
       from a clean checkout, with all own scripts on the metal ECO layout

Release 2.0: the 98.304 MHz speed grade
---------------------------------------

A full search of 1,022 hypotheses takes 8.37 M core cycles, 102.2 ms at 81.92
MHz, and the cost per hypothesis is fixed in cycles, so only the clock can
shorten it. Release 2.0 is a second speed grade of the block, with core_clk at
98.304 MHz (10.172 ns), six times the sample rate, and a full search in 85.2
ms. It is a new layout, with every mask new, that takes the place of the 1.4
part: the same function (revision 3, ID 0x5641_4303), pins, pin order,
outline, supply pins and port budgets. Release 1.4 stays the 81.92 MHz part,
and its files stay as they are.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.4, 81.92 MHz
     - 2.0, 98.304 MHz
   * - core_clk in functional mode
     - 12.207 ns
     - 10.172 ns, 0.37 ns setup and 50 ps hold uncertainty
   * - host_clk, scan shift
     - 20.0 ns, 50 ns
     - unchanged
   * - port budgets from the mean clock arrival
     - 4.9, 6.1 and 9.0 ns
     - unchanged
   * - bound on crossings and asynchronous inputs
     - 12.0 ns
     - 10.0 ns, under one core_clk period
   * - macros, spares
     - seven SRAMs, 520 spares in 52 clusters
     - the same, placed anew

Source
~~~~~~

The grade is built in a copy, as the ECOs are. ``make fast-src`` copies
release 1.2's files with the project's Makefile, flow, scripts and tool
commands into build/fast/src, applies eco/abort.patch and eco/dropped.patch,
the bench's command placement (fast/placement.patch, see Function), and then
fast/grade.patch, which holds the grade's own changes to the RTL and the
design description and nothing outside rtl/ and design.json. The grade's flow
settings, layout scripts, constraints and floorplan check stand as whole
files in fast/flow/, fast/constraints/ and fast/scripts/, and the copy takes
them in place of the frozen ones. Commit 24d2592, release 2.0, holds the
patch whole, with these files' changes in it as well. Neither the patch nor
these files touch tb/ or model/, so the model and the
bench judge the grade as they judged 1.4,
with the bench's core period at 10.172 ns from the copy's description and its
command placement corrected. The copy is
built by the project's Makefile in it into build/fast/work, and each of its targets is
reached from the project's root with the prefix ``fast-`` (``make
fast-place``). Sign-off reads the copy through signoff/valga_acq_fast.toml,
which includes the grade's limits.

Trial and expected paths
~~~~~~~~~~~~~~~~~~~~~~~~

The trial (fast-01) took the unchanged revision 3 RTL through synthesis and
placement at 10.172 ns on release 1.2's floorplan. The list of paths to mend
comes from release 1.4's routed sign-off, every endpoint under +2.3 ns at
12.207 ns less the 2.035 ns of the shorter period, because the placed figures
read kinder (fast-01 reads 0.7 to 1.3 ns above the routed ones).

.. list-table::
   :header-rows: 1

   * - Path
     - Routed at 12.207 ns
     - Expected at 10.172 ns
     - Kind
     - Fix
   * - accumulator squarer, s2 to s3_square
     - +1.233
     - -0.80
     - one stage of logic
     - a squarer built as a squarer
   * - accumulator read-add-write, read data round u_accum.u_ram to din0
     - +1.328
     - -0.71
     - loop through the macro
     - the macro turned so that din0 faces the logic
   * - peak update into the slot ring
     - +1.529
     - -0.51
     - loop
     - the distance test formed a cycle ahead
   * - stage 11 butterfly, delay 1
     - +1.37 or more
     - down to -0.67
     - loop
     - a faster structure inside the loop
   * - stage 10 butterfly, delay 2
     - +1.79
     - -0.25
     - loop
     - a faster structure inside the loop
   * - slot match into the accumulator's word address
     - +1.85
     - -0.19
     - loop
     - the match formed a cycle ahead from the next bin
   * - res_ready into the 65 result registers' load enables
     - +1.84
     - -0.20
     - port, cannot take a register
     - the result registers in one cluster beside the pin
   * - stage 9 delay into its butterfly, twiddle pipelines u_p3 and u_p5
     - about +1.3 placed
     - about -0.7
     - pipelined
     - retimed across the registers they have

Every fix keeps the cycle timing that the locked bench checks. PROGRESS, the
abort's decision edge and the 119-cycle boundary are checked to the cycle, so
a register that moves such a latency is never used. A loop that cannot take a
register gets look-ahead where an operand is known a cycle early (the bin and
the next ring slot are), or a faster structure. A pipeline that already has
registers is retimed across them. Useful skew from the scripted tree is the
last resort, stated path by path, because it spends the fast corner's hold
margin.

RTL changes
~~~~~~~~~~~

Synthesis builds each path only as fast as its own layout estimate asks, and
it does not keep the prefix adders written in the RTL: it maps them again as
carry chains just fast enough for that estimate. A faster structure inside
one stage therefore gains little by itself. What holds is logic taken out of
a stage, work moved a cycle ahead, and adders whose prefix nets are kept
(valga_prefix_adder's KEEP_TREE parameter, off by default, which puts a keep
attribute on its generate and propagate nets).

- Squarer. valga_squarer folds the symmetric partial products of each 11-bit
  square into six rows and reduces them to a carry-save pair. Stage 3 adds
  the real and imaginary pairs in carry-save form and registers the power as
  sum and carry (s3_power_sum, s3_power_carry), and stage 4 keeps its one
  23-bit adder and the saturation. The stages keep their number.
- Slot match. The fourteen window tests of the stream match take the
  position's next value and are registered (u_accum.in_window), so only the
  choice of the lowest slot runs in the input cycle. This is exact because
  the slot starts hold still from start to the end of a search; the
  sequencer loads them only while idle. The service match is unchanged.
- Slot ring. The seven eligibility flags of u_peak are registered with the
  index from its next value. The history compares and nonzero tests are
  formed on the slot that becomes the head while the ring turns, and every
  response is compared with the head's best and second in 6-bit groups whose
  results are registered and joined in the next cycle. The ring turns for a
  record only after the last update, so it never turns between a window's
  first response and its update. The ring keeps its registers, their names
  and its one load enable, which the bank gate needs.
- Twiddle pipelines. The ROM's second stage registers radix-8 Booth selects
  in place of the magnitudes, and three times the input is formed ahead of
  the input register, which leaves nine rows and four carry-save levels in
  place of thirteen and five. The final adders keep their prefix trees. The
  pipeline keeps its three registers.
- Stages 6, 8 and 10 (delay 8, 4 and 2). valga_fft_bf2's LOOKAHEAD setting
  takes the delay line's last register into the butterfly and adds the low
  half of the sum and difference there, from the partner that the delay line
  gives a cycle early. The butterfly then adds only the high half with the
  registered carries. Each loop keeps its number of registers.
- Stages 5, 7, 9 and 11. Their butterfly adders keep their prefix trees. A
  delay-1 stage has no operand that is known a cycle early.

With all changes in, each of the twelve transcripts of the locked design
bench at 10.172 ns equals that of the unchanged RTL, cycle numbers included,
the one failing run too (see Function below). The slacks below are from ``make
fast-endpoints`` at placement with ideal clocks (3_5_place_dp), in the trial
(fast-01) and with all changes in. Untouched paths move by up to 0.7 ns from
one synthesis to the next.

.. list-table::
   :header-rows: 1

   * - Path
     - Trial (ns)
     - With the changes (ns)
   * - squarer, into the stage 3 register
     - +0.455
     - +1.805
   * - accumulator stage 4, power
     - above +0.9
     - +1.482
   * - slot match into s1_address, and the new in_window
     - above +0.9
     - +4.745, +1.570
   * - slot ring, second
     - above +0.9
     - +2.196
   * - twiddle pipelines, into sum and carry
     - +0.502
     - +1.534
   * - twiddle pipelines, carry to out
     - +0.632
     - +5.264
   * - stage 9, out and delay_in
     - above +0.9
     - +4.659
   * - stage 10, out and delay_in
     - +0.673
     - +2.066
   * - stage 11, out and delay_in
     - above +0.9
     - +4.567
   * - res_ready into the result registers (floorplan)
     - +0.659
     - +0.618

Synthesis grows from 22,088 to 24,343 cells (8,023 to 8,323 registers), and
the standard-cell area by 15,173 um2, 5% of it. The prefix trees kept in the
FFT take about 10,700 um2 of that.

Function
~~~~~~~~

The locked model and the revision 3 bench judge the grade, with the bench's
core period at 10.172 ns from the copy's description. As locked, the bench
cannot do so at this clock ratio (sim-04). It marks each command's crossing at
the first core edge after a host edge, and its host clock runs free at 20 ns.
An abort is landed at a chosen offset from the search command by trying again
with a wait of 0 to 10 host cycles. At 1.64 core cycles per host cycle each
host cycle moves the crossing's phase by 0.64 of a cycle, so a few attempts
reach every offset. At 1.966 the wait moves it by at most 0.34 of a cycle, a
series of attempts stays on one parity, and the run ``test=abort seed=13``
never lands 10,793 or 10,913, infers the boundary a cycle early and fails. The
capture-end sweep of ``test=registers seed=9``, whose leads of 2 to 5 cycles
were set for 1.64 cycles per host cycle, drops no command in the simulator and
on the RTL as Yosys reads it. The design's boundaries are those of release 1.4
wherever the bench does land.

A host clock that is asynchronous to core_clk may take any phase, so we
correct the bench's command placement rather than the design, the seeds or the
run list. The correction is one patch of the bench, fast/placement.patch,
applied after the two ECO patches in the grade's copy. It changes only when a
command's transfer starts:

.. list-table::
   :header-rows: 1

   * - Change
     - Purpose
   * - host clock generator: the low phase before the rising edge that follows
       the next write's acknowledge can be stretched to a chosen time
       (``place_crossing``), never shortened
     - a command crosses at a chosen core_clk edge at any clock ratio, with every
       host phase at least 10 ns
   * - the placed edge is aimed a quarter of a core period ahead of the marking
       core_clk edge, and the bench fails a placed edge within 1 ns of a core_clk
       rising or falling edge, or one that would need a low phase shorter than
       10 ns
     - no result depends on the order of events between the two clocks, at a
       ratio of exactly 2 too, and a command that starts too late cannot land
       silently off its aim
   * - the guard reads core_clk's edges from its waveform, and the mark's time
       comes from a process that waits only while a command crosses
     - no new process waits on every core_clk edge, so the four-state
       simulator orders the bench's own processes as before and every run
       that calls neither sweep keeps its transcript
   * - PROGRESS sweep (``abort_at_offset_body``): the abort's write starts
       8 host periods ahead of its target, and its edge is aimed from the
       search command's crossing time and the target offset
     - the abort lands on its target at the first attempt at any ratio
   * - capture-end sweep (``test_dropped_end``): from a core_clk edge, the last
       word is offered so that it is taken at a chosen later edge, and the
       search is aimed to cross 4 - lead cycles after it
     - the quick sweep's leads of 2 to 5 put two crossings on each side of the
       drop boundary, and the full sweep's -3 to 8 seven and five
   * - ``placed_check`` after each sweep's measuring line prints the aim and
       the landed offset and fails where they differ
     - a placement that misses shows as a failure, not as a moved boundary

The lines that measure where a command landed (the crossing mark, the achieved
offset, the hit test), every check, expected value, run, seed, attempt count
and message stay as locked, and every random_range call stays in order. CI
compares the patched bench with the locked one (fast/bench_compare.py) and
allows differences only in the host clock generator, the two sweeps' start
lines and the one placement check after each measuring line. The comparison
fails on a patch that changes a measuring line, a message, a bound or a draw,
or writes a measured value (fast/bench_compare_test.py), and the patch may
touch tb/valga_acq_tb.sv alone.

The corrected bench was run against the locked one on release 1.4's RTL at
12.207 ns, where the locked bench passes, before the grade relied on it
(sim-05). Releases 1.2, 1.3 and 1.4 stay signed off with the locked bench,
which is valid at their ratio. The grade is judged by the corrected bench.

The grade's own bench, fast/tb/valga_fast_tb.sv, holds the specification's
absolute boundaries, which the locked sweeps test only relative to each other:
the first record, the decision edge, the 119-cycle PROGRESS boundary for one
and two hypotheses, and the capture-end drop boundary on both sides. A unit
bench of the peak detector with crafted responses, fast/tb/valga_peak_fast_tb.sv,
catches the two mutants of the slot ring's new logic that sign-off's mutant
check leaves alive.

The peak detector's head_history_nonzero has no reset, and that no record
reads it before its first load was first reasoned from the code. The flag is
loaded at every ring turn and selected by a ring update whose index makes a
history value ineligible (indices 1 to 3, 1,020 and 1,021), unless the
hypothesis is the search's first. The grade's own bench now asserts at every
such update that a ring turn has come since the core's reset. The assertion
names only signals that 1.4's peak detector has too, and it is compiled
wherever FUNCTIONAL is not defined: in the simulator on the RTL (``make
fast-bench-sim``, the own check fast_bench, CI), not in sign-off's builds,
whose mutant runs flatten the design.

The run ``test=random_reset seed=7`` passes in sign-off's two-state build and
fails in the four-state simulator at 10.172 ns. A search after one of its
resets reads capture memory that was never written, which the specification
leaves undefined, and the bench holds the records in two-state form, so the X
bits compare as a mismatch. The correction does not touch it, and it stays a
known miss of the bench in that simulator.

Floorplan
~~~~~~~~~

The outline, pins, pin order and supply pins stay. Three changes move paths
off the loop:

- u_accum.u_ram goes back to R0, so that din0 faces the read-add-write logic
  and dout1 faces north. The 1 mm round the macro then lies in the read path,
  which starts after the falling edge (read data at about 5.7 ns) and must
  reach the read-data register by about 9.4 ns. About 2.6 ns remain for a
  buffer at each dout1 pin and 1 mm of buffered wire. The read-address pins
  move with it and keep about 6.8 ns, and the peak detector's reads take the
  same route.
- The 65 result registers stand as one cluster beside the res_ready pin, so
  that res_ready's enable spans about 150 um instead of 940 um. res_data then
  runs up to 1 mm from its registers to its pins, inside about 2.1 ns of output
  slack. The result stream is the one interface whose output registers no
  longer sit at their pins.
- The other macros keep their data-flow order, with port 1 facing the south
  band.

The floorplan script turns u_accum.u_ram to R0 and fences the result
handshake beside res_ready: res_ready's fan-out up to the registers it
reaches, and the registers that drive res_valid and res_data, found by query
(206 cells, 68 of them registers, in an exclusive region of about 71 by 71 um
four rows above the core's edge). The scan swap keeps each swapped flop in its
fence. The floorplan check expects R0 for the accumulator RAM and holds
res_ready and its 65 registers within 200 um of half perimeter (142 um on the
grade; 1,404 um on release 1.2's placement, which fails it).

Timing budget at 10.172 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

At ss the period loses 0.37 ns to uncertainty, about 1 ns to clock-to-output
and scan-flop setup, and 5% of each path to derating, which leaves about 8.4
ns of logic and wire per stage, against 10 ns at 81.92 MHz. SRAM read data
follows the falling edge, which moves only 1.02 ns of the 2.035 ns, so the
window from read data to its register shrinks by about 1 ns to about 3.7 ns.
The SRAMs' minimum period (1.96 ns) and pulse width (0.98 ns) are far away.
Hold does not depend on the period, but upsizing and useful skew move it, so
hold is read at both corners after each change.

Clock, power and spares
~~~~~~~~~~~~~~~~~~~~~~~

The scripted tree of releases 1.1 and 1.2 (regions by data flow, the bank
gates, the trims) is built again on the new placement, with its trims derived
again. Release 1.2's script built a wrong tree on the revision 3 netlist. About
90 accumulator registers sit under the shorter macros of the middle row, which
counted as the middle row's band because the band ran from the row's lowest
macro. The accumulator gate's other registers then split into two regions of
148, both under the least region size of 150, and with no larger region to
join neither got a tap. Their 389 clock pins stayed on the gate's own output,
which the builder never sees, and every ring tap behind it arrived at 12.5 ns.
The grade's script changes four things:

- A macro row's band is the range in which every macro of the row stands, so
  logic under the shorter macros counts to the band below.
- A small region joins the nearest region of its branch only while both stay
  within the 700 um span and the size limit. A region of one leaf joins the
  nearest whatever the distance, and any other keeps a tap of its own. No
  sink is ever left on a gate's output (the script stops with FLW-0958 if one
  is), and the script stops if the taps as built lie more than 2 ns apart
  (FLW-0959).
- The trim measures registers only, with the builder's non-default rules
  applied first, groups taps by their latest one with bank taps only among
  themselves, and runs up to 24 rounds. A trunk stage may detour further and
  step down to clkinv_1.
- The bank gates and their registers are found as before (2,590 ring
  registers, 176 and 174 in the core's configuration copies).

On the grade's placement that tree still missed its skew (fast-02): the
small regions near the gates get a leaf tree of one level (0.38 to 0.75 ns)
while the bank-gated ones get three levels and a gate, so the taps start 1.3
to 1.9 ns apart. The trim made that up with about 4 mm of detour wire, which
extracts at 0.71 to 0.80 of the global router's estimate, and one tap ran away
once its trunk had stepped down to clkinv_2. Three more changes close it:

- Before the wire trim, a chain of clkbuf_2 delay cells stands at each early
  tap, the count measured over up to three passes (111 cells), so that the
  trim has only tenths of a nanosecond left to make up. Cell delays agree
  within 0.02 ns between the estimate and extraction, where long wires do not.
- A third stage is never sized below what its wire allows, and a late group
  takes back its second stage's size steps before it moves that stage back.
- The ECO stage's size trim, on extracted parasitics, may also resize the
  delay cells and the bank gates, measures every tap behind the resized cell's
  driver again (it had kept its siblings' old figures and read 0.265 ns where
  a fresh session read 0.377 ns), and goes on past ties at the extremes.

The power targets of release 1.2 hold at the same energy per cycle, so
they scale with the clock: 100.0 mW and 13.0 mW at 81.92 MHz become 120.0 mW
and 15.6 mW at 98.304 MHz. The 520 spares of release 1.3 are placed anew, 52
clusters of ten with release 1.3's masters. flow/spares.tcl makes them once
global placement and the scan stitch are done, so none joins a chain. Their
inputs are tied, the 52 spare flops are left free for the tree builder, and
the other 468 are kept from repair.

The ECO stage repairs setup to zero with 30 ps in hand, where release 1.2's
repaired it to the +1.088 ns of release 1.0.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (signoff-14)
     - 2.0 target
   * - throughput
     - 8,192 cycles per hypothesis
     - at most 8,192 cycles, 85.2 ms per full search
   * - setup ss, functional and scan
     - +1.233 ns at 12.207 ns
     - met at 10.172 ns and at 50 ns
   * - hold ff and ss, hold buffers
     - +0.076 ns, 0.76%
     - met, at most 1% of standard-cell area
   * - insertion, skew, ff share against ss, clock-pin slew
     - 3.438 ns, 0.277 ns, 7.5% against 8.1%, 142.5 ps
     - at most 3.7 ns and 0.35 ns, ff share not above ss, under 150 ps
   * - power, clock power, typical, workload
     - 92.53 mW, 11.17 mW
     - at most 120.0 and 15.6 mW, with the energy per hypothesis against
       1.4's 9.25 uJ
   * - static IR drop
     - 0.67%
     - under 3%
   * - starting utilization
     - 46.06%
     - counted as before, in the same outline
   * - spares
     - 520 in 52 clusters
     - 520 in 52 clusters, inputs tied, outside the chains
   * - function
     - revision 3
     - every run of the revision 3 bench with its command placement
       corrected, proven against the locked bench on 1.4, at 10.172 ns on the
       grade's RTL, its netlist and the final netlist, with coverage and
       mutants
   * - sign-off
     -
     - SIGNOFF PASS for signoff/valga_acq_fast.toml under the release bars
       from a clean checkout, with the own scripts on the grade's layout

Build and CI
~~~~~~~~~~~~

``make`` still builds release 1.2, and the ECO targets 1.3 and 1.4. The
grade's targets build 2.0 from the same frozen files, patches and the grade's
own files. ``make fast-signoff`` judges the grade and ``make signoff-metal``
judges 1.4, and ``make signoff`` runs both of them and the derivative's
sign-off. CI runs the grade's lock, design, bench, coverage and mutant checks,
its own bench in the simulator, its flow to global placement with the
equivalence run, the early sign-off and the floorplan check, the checks that
the grade's patch and its own files touch no file under tb/ or model/ and
that its files equal the rest of its patch, and the checks that the
command placement patch touches tb/valga_acq_tb.sv alone and differs from the
locked bench only where it may. The frozen releases keep their lock checks
in CI. Their bench, coverage and mutant checks run under their own sign-off
targets, since every file that those read is locked.

Release 3.0: the compact derivative
-----------------------------------

The block's outline was sized from 46% starting utilization, and more than
half of its 4.39 mm2 core holds no cell: the seven SRAMs take 1.63 mm2 and the
standard cells about 0.39 mm2. Release 3.0 is the lower-cost part, the same
block in a 2:1 outline sized from 65% starting utilization. It has the
function of release 1.4 (revision 3, ID 0x5641_4303, the same RTL byte for
byte), its clocks, pins, pin order and port budgets, and a new layout with
every mask new. Releases 1.4 and 2.0 keep the specification's 46% outline; the
derivative's outline is a target of its own, set in
signoff/valga_acq_compact.limits.toml (die area at most 3.2 mm2, and release
1.4's 92.53 mW of power).

.. list-table::
   :header-rows: 1

   * - Item
     - 1.4, 81.92 MHz part
     - 3.0, compact derivative
   * - function, clocks, port budgets
     - revision 3, 12.207, 20.0 and 50 ns, 4.9, 6.1 and 9.0 ns
     - the same
   * - outline
     - 2,986.56 by 1,493.28 um (4.46 mm2), 46%
     - 2,507.84 by 1,253.92 um (3.145 mm2), 64.98%
   * - pins
     - 197 on the south edge in the fabric's order
     - the same order, 12.18 um apart on the shorter edge
   * - macros
     - two rows, north row the capture RAMs
     - two rows, u_delay1024 joins the north row
   * - spares
     - 520 in 52 clusters
     - 640 in 64 clusters, every logic cell within 150 um

Source
~~~~~~

The derivative is built in a copy, as the grade is. ``make compact-src``
copies release 1.2's files with the project's Makefile, flow, scripts and tool
commands into build/compact/src, applies eco/abort.patch and
eco/dropped.patch, and then takes the derivative's own flow settings, layout
scripts and check scripts in place of the frozen ones. These stand as whole
files in compact/flow/ and compact/scripts/. The derivative's changes to the
ECO stage's rules stand in compact/derivative.mk, which the project's Makefile
reads in the copy. At the commits of releases 3.0 and 3.1 all of this was one
patch, compact/layout.patch, with a whole Makefile of the copy's own, and the
copies made since build the same final DEF and netlist. The files carry the grade's mends of the tree
script, the ECO stage's trim, the result-register fence and the spares
script, but not fast/grade.patch, which holds the grade's RTL. None of them
replaces a file under rtl/, tb/, model/ or constraints/, which CI checks. The
copy is built into build/compact/work by the project's Makefile in it, each of its
targets is reached with the prefix ``compact-`` (``make compact-place``), and
sign-off reads it through
signoff/valga_acq_compact.toml. The copy's synthesized netlist equals release
1.4's (build/dropped/synth) byte for byte.

Outline
~~~~~~~

The core is sized on the floorplan database after the scan swap and the
taps, as in release 1.0, with the spare cells that placement adds. The
copy's netlist gives 352,050 um2 of standard cells after the swap, the 640
spares 4,885 um2 and the macros 1,629,026 um2, and taps take 1.64% of the
core outside the macros, so 65% asks for a core of 3.091 mm2. Whole rows and
sites give 457 rows of 2.72 um by 5,407 sites of 0.46 um, 3.092 mm2 at
64.98% (64.83% on the floorplan alone). 456 rows would give 65.25% and 458
rows 64.71% (floorplan check, signoff-21). The die is exactly 2:1, 2,507.84 by 1,253.92 um or 3.145 mm2,
under the 3.2 mm2 of the limits, and the core origin stays at (10.12, 5.44).
The flow prints each derived figure and the floorplan check holds it: the
core against the die, whole rows and sites, the row count nearest 65%, the
gaps and the pin pitch (compact-01).

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Size (compact-02)
   * - north row, west to east
     - u_capture.u_ram0 and u_ram1 (R0), u_fft.u_delay1024 (MX)
     - top at 1,222.10 um, north gap 26.38 um
   * - middle row, west to east
     - u_fft.u_delay512, u_delay256, u_delay128 (MX), u_accum.u_ram (R0)
     - 253.56 to 670.10 um, 124.4 um channel west of u_accum.u_ram
   * - channel between the rows
     - capture read side, wipeoff, stage 1, the delays' write sides
     - 105.54 um
   * - east of the north row
     - peak detector with its slot ring, fenced for global placement
     - (2,071.84, 777.92) to (2,497.34, 1,248.48)
   * - south band
     - sample-bus port registers, stages 2 to 11, squares and
       read-add-write, result registers, register file under its pins
     - 243.12 um, 0.605 mm2

Each row holds its macros with a 60 um channel between each pair and at its
west end. A row that does not fit stops the floorplan script; no macro moves
to another row. The middle row needs 2,422.4 um of the 2,487.2 um core, and
the 64.8 um it leaves widen the channel west of u_accum.u_ram to 124.4 um,
because that channel carries the wires between the south band, the
accumulator and the peak detector. At 60 um it was the router's worst
crowding (compact-01).

The channel between the rows was first sized from its cells alone, at 70 um.
It took 0.059 mm2 at 39% with the wires along it, and detailed routing sent
nets of 230 um round detours of over 3 mm, which left 100 nets over the
transition limit (compact-02). At 100 um (105.5 um on the grid) it holds
43.5%, and the south band, 34.5 um lower, 23.0%, well under the 50% bar.

The peak detector and the logic that feeds it alone are fenced east of the
north row for global placement, and the fence is released before the first
legalization, since the detailed placer would otherwise push the repair and
tree buffers among the ring's registers out of it. A fence that also held
FFT stages 2 to 11 and the accumulator in the south band made the crowding
worse, and was withdrawn (compact-01). The register file finds its place
under its pins without a fence.

Spares
~~~~~~

Every logic cell must lie within 150 um of a spare cluster, the straight
distance from the cell's centre to the cluster's centre, which is the reach
that release 1.4 measured for an x1 gate against the 1.0 ns transition
limit. A routed wire runs up to 1.4 times as far, so a connection near the
edge of the reach takes the cluster's buf_2 along, as release 1.4's ECO did.
The spares script chooses cluster points by a greedy cover of the logic with
a repair pass, and stops the flow if the clusters leave a cell out of reach.
On this floorplan the cover needs 60 clusters at a planning radius of 145 um
(52 left 7 to 23 cells out of reach), so the derivative has 64 clusters of
ten, 640 spares, the last four where the logic is densest. The own check
scripts/check_spares.py holds the final layout to the reach, the ties and
the chains, and fails on a layout with one region's clusters taken out.

Power grid
~~~~~~~~~~

The grid is the block's: met4 straps of 1.6 um at 55.2 um, met5 straps of
3.2 um at 108.8 um fed at the west and east edges, each SRAM's ring joined
from met5. L and H are 2,508 and 1,254 um, and L over H is 2 as before, so
the straps' drop of the plan's estimate stays about 10 mV for the even share
and 18 mV at the worst point. The strip above the north row needs a VDD and
a VSS met5 strap of its own. The script takes the regular straps that lie
wholly in the strip and adds only the missing net's strap, or a pair, at the
middle of the widest room that keeps one met5 pitch (3.4 um) from the
regular straps, since the router's grid builder drops a closer strap and
puts a short one in its place. ``make compact-grid-sweep`` builds the grid at
every row count from 453 to 460 and holds met5 to its spacing and the strip
to both nets; release 1.4's script fails it at 453 to 457 rows (compact-01).
At 457 rows the regular VSS strap at 1,229.44 um serves the strip and VDD is
added at 1,240.66 um.

Clock tree
~~~~~~~~~~

The tree script is release 1.4's with the grade's mends (delay cells at early
taps, the trunk trim bounded by its wire), and two changes for this
floorplan. A row's band ends at its east end, so that the sinks beside and
above a shorter row form regions of their own; the slot ring's registers east
of the north row had been split across the north row's band and the strip
above it. And the bank gates of the slot ring and of the two configuration
copies stand beside the search gates at the root and drive trunks of their
own, in place of a copy of the gate at each region. The slot ring lies about
2.8 mm of wire from the root, and a gate with its builder level there added
about 0.6 ns to the ring's arrival. Five structures were tried (compact-01):
none brings the slot ring's taps under about 3.9 ns at ss, so the trim aligns
every tap near it and the insertion stays over the 3.7 ns target: 4.026 ns
with 0.405 ns of skew (signoff-21). Both stand in signoff/pending with the
power goals, which the longer trunks and the 1.67 m of wire (1.28 m in
release 1.4) miss by 1.8%.

Timing repair
~~~~~~~~~~~~~

Hold is repaired behind the tree with 50 ps in hand, and the flow's own
repair after global routing is left out: it added over 1,000 hold buffers to
inputs that already met hold. The ECO stage repairs setup, hold, slew and
load on the extracted parasitics, as before.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (signoff-14)
     - 3.0 target
   * - die area, starting utilization
     - 4.46 mm2, 46%
     - at most 3.20 mm2, 65% plus or minus 1% counted as before
   * - throughput
     - 8,192 cycles per hypothesis
     - at most 8,192
   * - setup ss, functional and scan
     - +1.233 ns at 12.207 ns
     - met at 12.207 ns and at 50 ns
   * - hold ff and ss, hold buffers
     - +0.076 ns, 0.76%
     - met, at most 1% of standard-cell area
   * - port budgets
     - met
     - met, each port register beside its pin
   * - insertion, skew, fast-corner share, clock-pin slew
     - 3.438 ns, 0.277 ns, 7.5% against 8.1%, 142.5 ps
     - at most 3.7 ns and 0.35 ns, the fast corner's share not above the
       slow corner's, under 150 ps
   * - power, clock power, typical, workload
     - 92.53 mW, 11.17 mW
     - at most 92.53 mW and 11.17 mW
   * - static IR drop
     - 0.67%
     - under 3%
   * - wire length
     - 1.282 m
     - recorded
   * - spares
     - 520 in 52 clusters
     - every logic cell within 150 um of a cluster, inputs tied, outside
       the chains
   * - function
     - revision 3
     - every locked bench run at 12.207 ns on the derivative's netlist and
       final netlist; equivalence to revision 3
   * - DRC with the density rules, LVS, antennas, approved cells
     - clean
     - clean

Build and CI
~~~~~~~~~~~~

``make`` still builds release 1.2, the ECO targets 1.3 and 1.4 and the
grade's targets 2.0. The derivative's targets build 3.0 from the same frozen
files and patches in build/compact. ``make compact-signoff`` runs sign-off on
the derivative with its own scripts, and ``make compact-views`` and
``make compact-views-signoff`` give its hand-off views. ``make signoff``
judges the derivative together with releases 1.4 and 2.0. CI adds the check that the derivative's
changes leave rtl/, tb/, model/ and constraints/ alone with its cases,
the derivative's lock and design checks, the spares check's cases, its flow
to global placement with the equivalence run, the early sign-off, the
floorplan check and the grid sweep.

Release 3.1: the compact derivative re-floorplanned
---------------------------------------------------

Release 3.0 met every check of its configuration but its insertion, skew,
power and clock power goals, and the cause lay in its floorplan: the FFT's
flop stages spread over the south band, the channel and the north gap, the
slot ring stood about 2.8 mm of wire from the clock pin, and 1.675 m of
routed wire in 29% less area than release 1.4 cost about 3.6 mW a metre.
Release 3.1 is a new floorplan and layout of the same derivative. The RTL,
constraints, model and benches, the outline, the 197 pins at their places,
the supply straps, the locked limits and the sign-off configuration with its
goals stay those of release 3.0. Release 3.0 stays buildable from its commit
(3ada5f6), and the head's derivative targets build 3.1.

Floorplan
~~~~~~~~~

We drew the floorplan from the data flow and from the load that switches
every cycle. The FFT and the free branch switch every cycle, so the FFT's
data takes the shortest wire and its registers stand nearest the clock pin;
the slot ring's bank gate opens in under 0.2% of cycles, so its place matters
to the insertion but hardly to the power. Three candidates went through the
tree and global routing on the fixed outline and were compared side by side
(compact-03):

- A keeps release 3.0's rows and fences the peak detector in the south band
  beside the result pins.
- B reverses the middle row: u_accum.u_ram at its west end above the clock
  and result pins, then u_delay128, u_delay256 and u_delay512, so that the
  data runs east along the north row and back west along the middle row.
- C puts the four delays in the middle row, running west towards the clock
  pin, and the capture RAMs and u_accum.u_ram in the north row.

B was chosen. It reads into the south band from every delay and from the
accumulator RAM (all MX), so each stage's read side and the flop stages sit
below their macros, and its wire at global routing is 13% under 3.0's.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Size
   * - north row, west to east
     - u_capture.u_ram0 and u_ram1 (R0), u_fft.u_delay1024 (MX)
     - 775.64 to 1,222.10 um, north gap 26.38 um
   * - middle row, west to east
     - u_accum.u_ram, u_fft.u_delay128, u_delay256, u_delay512 (all MX)
     - 253.56 to 670.10 um, 124.4 um channel west of u_delay128
   * - channel between the rows
     - capture read side, wipeoff, stages 1 and 2, the delays' write sides
     - 105.54 um
   * - south band, west to east
     - peak detector round u_accum.u_ram, result registers beside
       res_ready, flop stages 5 to 11 fenced under u_delay128's read port,
       stages 3 and 4, the register file fenced under its pins
     - 243.12 um, 0.605 mm2
   * - north row's band
     - no register: the north gap, the row's side channels and the area
       east of the row
     - soft blockages over the gap and the east area

Density is budgeted by region along the data flow. The floorplan script
derives each fence from the cells it must hold, the unit's named cells with
scan flops and the logic behind them alone, and sizes it at 42% (40% for the
register file, which the port buffers and the sequencer join), so that the
region stays under 45% placed and 50% after repair. The flop stages' 104,075
um2 take x = 581.9 to 1,601.3 um and read 43.2% placed and 45.1% after the
tree's repair; the register file's 23,807 um2 take x = 2,018.9 to 2,264.1 um.
The fences hold for global placement alone and are released before the spare
cells. In C the flop stages, the peak detector and the register file did not
fit in the south band at 42%, which is the crowding that the review foresaw
for a band holding both the flop stages and the ring.

No register stands in the north row's band. Global placement still puts the
registers that drive a north-row macro's side pins there, so after global
placement each register whose centre lies above the row's lowest keep-out
(770.64 um) moves into the channel below it and reaches its pins by wire. In
B that is 328 registers, mostly stage 1's ring address registers beside
u_delay1024.

Each loop from a macro's dout1 round to its din0 is budgeted by name in the
candidate report. In B the read-add-write keeps +1.58 ns placed and the
slot ring's read of u_accum.read_data takes 4.6 mm of global routes (7.3 mm
in 3.0).

Clock
~~~~~

The scripted tree is built on B's floorplan with its regions, bank gates and
trims derived again. Four mends came from B's trials. Regions hold at most
450 sinks, since taps of 558 and 560 sinks needed a third builder level. Each
SRAM clock pin is a region of its own before the small regions join, because
a macro's two pins stand on opposite faces and, grouped, they took a channel
region's builder tree across the middle row. A region of at most 28 sinks
joins the region with the sink nearest to its own and within the 700 um
region span where one exists, never another small region: chains of them had
joined stage 1's channel region with pins a millimetre away and delayed the
whole tree by 0.4 ns. And a tap that the builder leaves unbuffered with more
than 8 sinks gets a clkbuf_8 leaf. The in-flow trim weights the fast corner 3
to 1. At global routing the registers then arrive at 3.139 ns on average with
0.218 ns between the earliest and the latest (compact-03).

The ECO stage's trim is judged on routed wires. After each trim the changed
nets are routed, the layout is written and extracted at both RC corners and
the taps are measured again, and passes repeat, at most four, until the skew
measured agrees with the skew judged within 20 ps at ss and scaled from ff,
or the stage fails. A trim step that takes any register's hold slack under
30 ps at ss or ff is refused, and a hold repair on data nets alone follows
each trim. The check step fails if the final layout reads more than 20 ps
from the last pass. On 3.1 the trim settled in two passes: the first judged
0.223 ns scaled from ff and measured 0.272 ns once routed, the second judged
and measured 0.227 ns, with 0.242 ns at ss.

Ports
~~~~~

The register file's fence stands at the band's east end, and repair then
rebuffered the register port's inputs beside it, so ``reg_wdata``'s pins drove up
to 490 um of wire and the hand-off model's port slacks strayed 33 ps from the
netlist's. Centring the fence under its pins cost 0.14 m of wire and 3 mW
(compact-03), so the ports got buffers instead: in its first pass the ECO
stage gives every data input (``reg_*``, ``smp_*`` and ``res_*``) whose first cell stands
more than 100 um from its pin a buf_4 two rows above the pin, 48 on 3.1.

Spares
~~~~~~

The spares script plans its cover 15 um inside the 150 um reach, which on B
needs 63 clusters; the derivative keeps 64 clusters of ten, 640 spares, the
last where the logic is densest. A repair buffer can still land beyond the
reach after the spares are placed, so the ECO stage moves any such cell
towards its nearest cluster until it stands 5 um inside the reach. On an
earlier tree of B it moved one buffer by 7.4 um; on 3.1's layout no cell
needed it.

Releases 1.5, 2.1 and 3.2: the held status word in a core reset
---------------------------------------------------------------

The held status word of the register file loads whenever its load enable is
true, and every term of that enable is a flop that the core reset clears. In
releases up to 1.4, 2.0 and 3.1 the word therefore reloads at every core_clk
edge of a core reset. A reset that strikes after the host has seen a status
request but before its capture edge can leave the host a mixture of the word
sent and the reset word, which STATUS shows once with CORE_RESET 0. Releases
1.5, 2.1 and 3.2 load the held word only while the synchronized core reset is
released, so the receiving copy is its old value or the value sent in this
direction too, as the interface specification's Resets section states. The
host's held command needs no change, because it loads only on a write, which
the host reset blocks.

The RTL change is one condition on the held word's load (eco/status.patch),
applied after eco/dropped.patch in every copy of revision 3. The register file
bench gains a monitor that fails any change of the held word while the host's
capture is pending, and a sweep of a core reset across that window
(eco/status_test.patch, runs/sim-06). No register is added.

Each release is a metal-only change on the spares of its predecessor's
layout, so every cell, the clock tree and the closure stay:

.. list-table::
   :header-rows: 1

   * - Release
     - Start
     - Change
     - Configuration
   * - 1.5
     - release 1.3's final layout, as for 1.4
     - release 1.4's change, mapped by eco/metal_patch.py from release 1.4's
       synthesized netlist, and the status mend after it
     - signoff/valga_acq_metal.toml
   * - 2.1
     - release 2.0's final layout, built in build/fast_base
     - the status mend
     - signoff/valga_acq_fast.toml
   * - 3.2
     - release 3.1's final layout, built in build/compact_base
     - the status mend
     - signoff/valga_acq_compact.toml

The generator maps changes of register next states, clock gate enables and
ports, but not of a register's DE enable, which is what the mend changes. The
mend is therefore mapped by eco/status_metal.py. It finds the DE nets of
u_regs.status_hold_q, checks that they form one buffer tree, takes the net of
its strongest driver and the core reset at the root of the tree that clears
the status handshake, ANDs them in the free spare inverter nearest the bank
and the free NAND nearest that inverter, and moves every DE pin of the bank,
and on release 1.5 the select of the new bit's hold mux, onto the result.
Each new connection is held to 80% of its driver's reach at the slow corner,
as the generator holds its own. The stages after the patch (start figures,
connections, detailed routing, fill and the record against the start) are
those of release 1.4. On release 3.2 the derivative's own spares check holds
every spare to its cluster's ties with its outputs open, except the spares
that the metal change's manifest names (eco/spares_used.py reads them for
``make compact-signoff``), each of which must drive a load and take an
input off the ties.

Two things decided the form. A new layout of the mended RTL was tried first
for the grade and the derivative. The grade's missed its insertion and skew
goals (3.871 and 0.382 ns against 3.7 and 0.35 ns) and the derivative's its
power goal and the fast corner's skew share (fast-04, compact-04), both on
locked flows, while a metal change leaves every such figure where its
predecessor signed it off. The reset is taken at the root of its tree because
in scan mode test_mode passes core_rst_n straight into that tree, and the
mend makes the pin reach the held word's load as data, under the 12.0 ns
bound on the reset inputs (10.0 ns on the grade). Taken at a leaf, that path
had 0.298 ns of slack on release 1.5 and missed its 1.088 ns setup target.
From the root it keeps over 1.2 ns on release 1.5 and 2.5 ns on the grade,
though the NAND's input on the root slows the root's other reset paths a
little (81 ps on the grade's worst, still positive). The root also falls
first when the reset strikes, so the AND is low before the cleared handshake
flops can raise the enable.

Releases 1.4, 2.0 and 3.1 stay buildable from their commits.

Valga-ACQ interface specification
=================================

Valga-ACQ takes a 1 ms snapshot of 2-bit GLONASS L1 samples from the front-end
packer, searches it for all fourteen FDMA channels at once over up to 1,022
code phase hypotheses, and sends the best and second-best power of every
channel on a 64-bit result stream. The host programs it through a small
register port on its own clock. This document gives everything that is
visible at the ports, enough to build a testbench and a reference model from.

This is revision 3 of the block (ID 0x5641_4303), release 1.4. What the
earlier revisions lack is listed under Revisions.

Ports
-----

All ports are on the south edge, west to east in the order below, bits
ascending.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - smp_valid
     - in
     - 1
     - core_clk
     - sample word valid
   * - smp_ready
     - out
     - 1
     - core_clk
     - sample word accepted when high together with smp_valid
   * - smp_data
     - in
     - 32
     - core_clk
     - sixteen 2-bit samples
   * - core_clk
     - in
     - 1
     -
     - 81.92 MHz datapath clock
   * - core_rst_n
     - in
     - 1
     -
     - core domain reset, active low, asynchronous assertion
   * - res_valid
     - out
     - 1
     - core_clk
     - result record valid
   * - res_ready
     - in
     - 1
     - core_clk
     - result record accepted when high together with res_valid
   * - res_data
     - out
     - 64
     - core_clk
     - result record
   * - reg_req
     - in
     - 1
     - host_clk
     - register access request
   * - reg_we
     - in
     - 1
     - host_clk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 8
     - host_clk
     - register word address
   * - reg_wdata
     - in
     - 32
     - host_clk
     - write data
   * - reg_ack
     - out
     - 1
     - host_clk
     - access acknowledge
   * - reg_rdata
     - out
     - 32
     - host_clk
     - read data, valid while reg_ack is high after a read
   * - host_clk
     - in
     - 1
     -
     - 50 MHz host clock, asynchronous to core_clk
   * - host_rst_n
     - in
     - 1
     -
     - host domain reset, active low, asynchronous assertion
   * - test_mode
     - in
     - 1
     -
     - 0 in functional mode
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 8
     -
     - scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - scan chain outputs, 0 while scan_en is low

Every port of the sample bus, the result stream and the register port is
sampled or driven by a register of its own clock next to its pin, except
res_ready, which enables the result registers directly so that an acceptance
is seen in the cycle that it happens.

Sample bus
----------

A word is transferred at a rising edge of core_clk where smp_valid and
smp_ready are both high. The packer may hold smp_valid high for any number of
cycles and need not wait for smp_ready before raising it.

Each word holds sixteen consecutive samples. The earliest sample is in bits
1:0 and the latest in bits 31:30, so sample n of the snapshot is bits
2(n mod 16) + 1 to 2(n mod 16) of word n / 16. A sample is coded as sign and
magnitude:

.. list-table::
   :header-rows: 1

   * - Code
     - Value
   * - 00
     - +1
   * - 01
     - +3
   * - 10
     - -1
   * - 11
     - -3

smp_ready is high whenever the core domain is out of reset. Words that arrive
outside a capture are accepted and discarded, so the packer never holds a
stale word. A capture stores the 1,024 words accepted after the capture
command has reached the core, starting with the first word that arrives after
it, as snapshot words 0 to 1,023. Later words are again discarded. Word 1 of
the snapshot therefore follows word 0 by exactly the packer's word interval,
and the first transfer marks the start of the snapshot.

The packer delivers one word every 80 core_clk cycles at 16.384 Msps. The
capture itself takes words back to back at one per cycle.

Result stream
-------------

A record is transferred at a rising edge of core_clk where res_valid and
res_ready are both high. Once raised, res_valid stays high and res_data stays
unchanged until the record is taken or the core domain is reset. At the end of a search exactly fourteen
records are sent, record n for slot n, in slot order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - best
     - best power of the slot over the search
   * - 47:24
     - second
     - second-best power, as defined under Peak detection
   * - 57:48
     - phase
     - code phase hypothesis of the best power, in half chips (0 to 1,021)
   * - 60:58
     - offset
     - window offset of the best power (0 to 7), its bin being start + offset
   * - 63:61
     - zero
     - always 0

Register port
-------------

An access is a four-phase handshake on host_clk. The host raises reg_req with
reg_we, reg_addr and reg_wdata stable. The block raises reg_ack once the
access has been carried out, and holds it, with reg_rdata valid after a read,
until reg_req falls. It then lowers reg_ack, and the host may raise reg_req
again once reg_ack is low. reg_rdata is 0 while reg_ack is low. reg_ack rises
at the second host_clk edge after reg_req rises, and up to two edges later
right after a host reset. A CTRL write with a command bit may first wait for
the previous command, at most 2 us. reg_req must be low while host_rst_n is
low. The address is a word address. Unmapped addresses read 0 and ignore
writes. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5641_4303
     - block identity and revision
   * - 0x01
     - CTRL
     - WO
     - 0
     - bit 0 CAPTURE, bit 1 SEARCH, bit 2 ABORT; reads 0
   * - 0x02
     - STATUS
     - RO
     - see below
     - bit 0 BUSY, bit 1 SNAPSHOT, bit 2 DONE, bit 3 CORE_RESET, bits 14:4 PROGRESS,
       bit 15 ABORTED, bit 16 DROPPED
   * - 0x03
     - FIRST
     - RW
     - 0
     - bits 9:0, first code phase hypothesis of a search
   * - 0x04
     - COUNT
     - RW
     - 1,021
     - bits 9:0, number of hypotheses of a search less one
   * - 0x10 to 0x1D
     - START0 to START13
     - RW
     - see below
     - bits 10:0, first bin of the window of slot 0 to 13

Only bits 9:0 of a write to FIRST or COUNT are used. A write to FIRST of a
value of 1,022 or more stores the value less 1,022. A
write to COUNT of a value above 1,021 stores 1,021. The reset values of
START0 to START13 place the fourteen channels of the frequency plan below with
no Doppler, each window centred on its channel: 1,095, 1,236, 1,377, 1,517,
1,658, 1,798, 1,939, 32, 172, 313, 454, 594, 735 and 875 for START0 to START13,
which is round(35.16 + 140.625 (s - 7) - 3.5) modulo 2,048 for slot s.

Commands
~~~~~~~~

Writing CTRL with CAPTURE set starts a capture. Writing it with SEARCH set
starts a search of the snapshot held. With both set, the capture runs and the
search follows it at once. A write to CTRL is acknowledged only after the
previous command has crossed to the core, so commands never overtake each
other. A command crosses to the core at the first core_clk edge after the
host_clk edge that follows the rise of reg_ack for its CTRL write, or one edge
later as the synchronizer resolves, and the core samples it three edges after
its crossing. A capture stores from the first word accepted after that edge. A
search offers its first record 10,920 + 8,192 x COUNT cycles after its
command's crossing, or, with CAPTURE and SEARCH together, after the edge that
accepts the capture's last word.

The core takes a command only while it is idle. A capture or search command
that arrives during a capture or a search is dropped and sets DROPPED, and the
operation in progress goes on unchanged. After a search the core becomes idle
at the core_clk edge after the one at which the fourteenth record is accepted,
so a command that the core samples at that edge or earlier is dropped. After a
capture alone the core becomes idle at the third core_clk edge after the one at
which the last word is accepted, so a command that the core samples at that
edge or earlier is dropped too. A command written while the core domain is in
reset is dropped as well. It leaves no
trace in DROPPED, which the reset clears.

A search copies FIRST, COUNT and START0 to START13 when its command is
written, so writes to them during a capture or a search take effect at the
next search command.

Abort
~~~~~

Writing CTRL with ABORT set is an abort and nothing else: CAPTURE and SEARCH
are ignored in that write. An abort is a command like the others. It sets
BUSY, waits for the previous command to cross, and is dropped if written
while the core domain is in reset. Unlike CAPTURE and SEARCH, it is taken
while the core is busy. The snapshot memory and the host registers are kept.
An abort is never counted as a dropped command, and a CTRL write with ABORT
set neither sets nor clears DROPPED.

A CTRL write that follows an abort is acknowledged only once the core has
answered the abort. An abort that takes effect is answered when it has been
carried out, so a capture or search command written right after it finds the
core idle and is taken. An abort that is ignored is answered as soon as the
core finds that the records have started, and the search goes on sending
them. A capture or search command written right after it that arrives before
the core becomes idle, as given under Commands, is therefore dropped and sets
DROPPED, as during any search.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - Core idle
     - No effect on the core. BUSY clears as for any answered command.
   * - During a capture
     - The capture stops, and SNAPSHOT reads 0 until the next complete
       capture. A search asked for by the same command as the capture is not
       started.
   * - During a search, before the first record is offered
     - The search stops and no record is sent. DONE stays 0, and PROGRESS
       keeps the count of hypotheses completed.
   * - Once the first record has been offered
     - Ignored. All fourteen records are sent, DONE is set, ABORTED stays
       0, and BUSY clears when the fourteenth record is accepted.

The choice between the last two rows is made next to the result stream. An
abort that reaches it at a rising edge of core_clk where res_valid is low and
is not being raised takes effect. One that finds res_valid high, or being
raised at that edge, is ignored. A search therefore sends either all fourteen
records or none, and res_valid never falls without a transfer.

An abort that takes effect has both search clock gates closed, the core idle
and BUSY reading 0 within 2 us of the acknowledge of its CTRL write. ABORTED is
then set. After an abort, the next capture gives exactly the snapshot, and the
next search exactly the records and DONE, that it would give after a reset of
the core domain alone. A search of a snapshot whose capture was aborted
(SNAPSHOT 0) runs on the memory as it is, and its records are not defined, as
after a reset of the core domain.

.. _abort-progress:

PROGRESS counts a hypothesis at the core_clk edge at which its sums are
complete, which is the second edge after its last sum is written. An abort that takes effect stops the
count at the edge after the one at which it reached the result stream. That is
the edge at which the clear of the search units starts. A hypothesis reported
at that edge or earlier is counted. One reported at a later edge, while the
clear is distributed, is not counted, although its sums were formed. The
transform still passes on the bins it holds for a few cycles after the clear
starts, so such a report can come up to nine edges later. The last
hypothesis of a search completes 119 core_clk cycles before the first record
is offered, and each earlier one 8,192 cycles before the next. An abort that
takes effect within those 119 cycles therefore leaves PROGRESS at COUNT + 1
with DONE 0 and ABORTED set, and one that takes effect earlier leaves the count
of the hypotheses completed before it.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - BUSY
     - a command has been written and its operation, capture, search or both,
       has not finished
   * - SNAPSHOT
     - a complete snapshot has been captured since the core domain's reset,
       and no capture has been aborted since
   * - DONE
     - the last search ran to its end and its fourteenth record was accepted
   * - CORE_RESET
     - the core domain is in reset, as seen on host_clk
   * - PROGRESS
     - number of hypotheses of the current or last search whose sums are
       complete
   * - ABORTED
     - the last operation ended by an abort; cleared when the core takes a
       capture or search command, and by a reset of the core domain
   * - DROPPED
     - the last capture or search command reached the core while it was busy
       and was dropped; cleared when the core takes a capture or search
       command, and by a reset of the core domain. An abort neither sets nor
       clears it, and a reset of the host domain alone leaves it in the core.

BUSY is set by the write of a command, before the write is acknowledged, so a
read that follows a command always sees it, unless the core domain is in
reset. It clears once the core has answered the last command written and
reports itself idle. A command dropped during a search therefore leaves BUSY
set until the search ends. BUSY clears within 32 host_clk cycles of the core's
answer, so after an abort that finds the core idle it reads 0 within 2 us of
the acknowledge. A search clears DONE at its start. The host copy of the other fields follows the core with a delay of a
few host_clk cycles. The core sends its current status continuously, so the
host copy is up to date within 32 host_clk cycles of any change in the core and
of the end of either reset.

A command written near the end of an operation is taken or dropped depending
on whether it reaches the core before the core becomes idle, and BUSY reads
the same in both cases. DROPPED tells them apart. It crosses to the host in
the same status word as the other fields and changes in the word that answers
the command, so once BUSY reads 0 it shows whether the last capture or search
command was taken (0) or dropped (1).

While the core domain is in reset, STATUS reads CORE_RESET set and every other
field 0. After the core domain's reset ends, SNAPSHOT and DONE are 0 and the
snapshot memory content is undefined.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. Its minimum length is 200 ns, which is ten
host_clk cycles: long enough for the release to pass the synchronizers on
both sides and for the handshakes between the domains to be cleared.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - core_rst_n alone
     - capture, search and result stream, the core copy of the configuration,
       SNAPSHOT, DONE, PROGRESS, ABORTED, DROPPED, and the host side of both
       handshakes; a command in flight is dropped and BUSY clears
     - the host registers FIRST, COUNT and START0 to START13
   * - host_rst_n alone
     - every host register to its reset value, the host side of the register
       port, BUSY, and the core side of both handshakes
     - a capture or search in progress, which runs to its end, except that
       an abort whose request has already been raised to the core may or may
       not take effect; STATUS then shows which (ABORTED, or the search
       running on to DONE). ABORTED and DROPPED are kept in the core, and
       the host copy shows them again after the next status transfer
   * - both
     - everything
     -

No port accepts a transfer while the logic behind it is in reset: smp_ready and
res_valid are low while the core domain is in reset, and reg_ack is low while
the host domain is in reset. A reset that strikes one side of a transfer
between the clocks leaves the receiving copy at either its old value or the
value sent, never a mixture. The first access after a reset ends is served
normally.

Processing
----------

This section defines the result values bit for bit.

Code and wipeoff
~~~~~~~~~~~~~~~~

The ranging code is the 511-chip sequence of a 9-stage shift register with
feedback polynomial 1 + x^5 + x^9. The stages s1 to s9 are all ones at chip 0.
Chip i is the output of stage s7, after which every stage moves one place
along (s1 to s2, and so on) and s1 takes s5 xor s9. Output 0 means +1 and 1
means -1.

The chip phase is counted in 1/16,384 of a chip. For hypothesis h and sample n
it is (8,192 h + 511 n) mod (511 x 16,384), and the chip is that phase divided
by 16,384. Sample x(n) is multiplied by its chip to give w(n).

The mixer and the decimator produce 8,192 complex samples z(m) = I(m) + jQ(m):

- for even m, I(m) = w(2m) and Q(m) = -w(2m + 1);
- for odd m, I(m) = -w(2m) and Q(m) = w(2m + 1).

I and Q therefore come from samples half a sample period apart, which is the
source of the image discussed in the plan.

Transform
~~~~~~~~~

The samples of a hypothesis form four segments of 2,048, segment g holding
z(2,048 g) to z(2,048 g + 2,047). Each segment is transformed by the
fixed-point radix-2 squared decimation-in-frequency FFT defined here, which is
what the hardware computes.

The data are a vector of 2,048 complex integers in the order of arrival. There
are five stage pairs, with block sizes L of 2,048, 512, 128, 32 and 8, and a
last stage with block size 2. In a pair, each block of L = 4M values is
indexed p = i + M b1 + 2M b0 with i below M:

1. The first stage replaces d(j) and d(j + 2M), for each j below 2M, by their
   sum at j (b0 = 0) and their difference d(j) - d(j + 2M) at j + 2M (b0 = 1).
2. The second stage, on the result y, first multiplies y(i + M + 2M b0) by -j
   where b0 = 1. It then replaces y(i + 2M b0) and y(i + M + 2M b0) by their
   sum at i + 2M b0 (b1 = 0) and their difference at i + M + 2M b0 (b1 = 1).
3. Each value at p is multiplied by W(L, i (2 b1 + b0)) and rounded.

The last stage replaces each pair of neighbours a, b by a + b and a - b. The
result at position t is bin k = bitrev11(t), so bins leave in bit-reversed
order.

W(L, e) has the parts c = round(1,024 cos(2 pi e / L)) and
s = round(-1,024 sin(2 pi e / L)). The rounded product of (a, b) by it is
((a c - b s + 512) >> 10, (a s + b c + 512) >> 10), where >> is an arithmetic
shift. No rounding tie occurs in the table.

The part widths, as signed integers, after each step are: input 3; stage 1, 4;
stage 2, 5; first twiddle, 6; stages 3 and 4, 7 and 8; second twiddle, 8;
stages 5 and 6, 9 and 10; third twiddle, 10; stages 7 and 8, 11 and 12; fourth
twiddle, 12; stages 9 and 10, 13 and 14; fifth twiddle, 14; stage 11, 15. No
input of 3-bit samples overflows them. Up to stage 2 a part is a sum of two or
four input parts, at most 6 and 12. From the first twiddle on, a part after
stage s stays within the magnitude bound 3 sqrt(2) 2^s plus the accumulated
twiddle rounding, and each width holds that with a margin of at least 1.8
times.

Power and windows
~~~~~~~~~~~~~~~~~

The power of bin k in segment g is P = min(re^2 + im^2, 2^22 - 1). Bin k stands
for k x 4 kHz below 1,024 and (k - 2,048) x 4 kHz from 1,024 on.

Slot s covers the bins START(s) + o modulo 2,048, for offsets o from 0 to 7.
Each bin that falls in any window is owned by the lowest-numbered slot whose
window holds it. The sum of a bin is the sum of its powers over the four
segments (at most 24 bits). Slot s at offset o reads the sum of bin
START(s) + o, so slots with overlapping or equal windows see the same sums.

The value of slot s for hypothesis h, V(s, h), is the largest of its eight
sums, at the lowest offset among equals.

Peak detection
~~~~~~~~~~~~~~

A search runs the hypotheses h(i) = (FIRST + i) mod 1,022 for i from 0 to
COUNT. The distance of two hypotheses is counted around the code,
min(\|a - b\|, 1,022 - \|a - b\|).

For each slot the best power is the largest V over the search, taken at the
first hypothesis that reaches it, with its phase and offset. The second-best
power is the largest V of the hypotheses whose distance from the best one is
more than 2, or 0 if there is none. A quarter-chip phase error or a Doppler
midway between bins therefore never makes the best's own neighbours the
second best.

Throughput
----------

In a search, hypotheses follow each other with no gap, and each takes exactly
8,192 core_clk cycles once the pipeline is full. A full search of 1,022
hypotheses takes 8,372,224 cycles plus the pipeline latency and the fourteen
records.

Clock gating
------------

The transform and the window sums run on gated copies of core_clk, so that
they draw no clock power between searches. Two integrated clock gate cells
(sky130_fd_sc_hd__sdlclkp_4) in the top level make them:

.. list-table::
   :header-rows: 1

   * - Gate
     - Gated clock
     - Units clocked
     - Enable
   * - u_fft_gate
     - fft_clk
     - u_fft
     - fft_enable
   * - u_accum_gate
     - accum_clk
     - u_accum, u_peak
     - accum_enable

Both enables are one register of the sequencer (gate_enable_q in u_seq), so
the two clocks start and stop together. Each cell latches its enable while
core_clk is low and passes core_clk while the latched value is 1. A gated clock
is therefore either in phase with core_clk, rising with it and low whenever it
is low, or held low.

The sequencer sets the enable at the core_clk edge where it takes a search
command while idle. For a command with both CAPTURE and SEARCH it sets it at
the edge where the capture ends instead. The gated clocks rise for the first
time one cycle later, and the search starts three cycles after that edge. The
sequencer clears the enable at the edge after the one at which the last record
of the search is taken, and that edge is the last gated one. For example, with
the fourteenth record taken at edge n, fft_clk and accum_clk rise at edge n + 1
for the last time and stay low from edge n + 2 until the next search.

The gates stay closed from the end of a core reset until the first search
command, during a capture alone, and whenever the core drops a command. A core
reset clears the enable at once, and no gated edge follows its assertion.
With test_mode high both gates are held open through their test enable, for
scan.

None of this shows at the ports. The testbench checks it with a probe bound
into both gate cells, in a bench of its own that the coverage and mutant
checks run but the netlist simulations do not.

Frequency plan
--------------

The front end must place 1,602 MHz at fs/4 + 140.625 kHz, modulo 281.25 kHz, at
the mixer input, with fs = 16.384 MHz. Channel c (from -7 to +6) then lies at
140.625 + 562.5 c kHz after the mix, at bin 35.16 + 140.625 c (modulo 2,048). The image of every
channel falls 281.25 kHz from the nearest channel, outside every window of the
reset START values, so a strong satellite never shows at the right code phase
on another channel. Slot n serves channel n - 7.

Revisions
---------

Each revision reads its own value in ID. Everything not listed here is common
to all three.

.. list-table::
   :header-rows: 1

   * - Revision
     - ID
     - Releases
     - Lacks against the next revision
   * - 1
     - 0x5641_4301
     - 1.0 to 1.2
     - the abort, with CTRL bit 2 and STATUS bit 15 ABORTED
   * - 2
     - 0x5641_4302
     - 1.3
     - STATUS bit 16 DROPPED
   * - 3
     - 0x5641_4303
     - 1.4 and later
     -

Revision 1 can stop a search only by a reset of the core domain. It has no
DROPPED either, and STATUS bits 15 and 16 read 0. CTRL bit 2 is reserved
there, so a write of ABORT alone is no command at all, while ABORT written
together with CAPTURE or SEARCH starts that operation. Firmware that may run
on revision 1 should therefore read ID before it writes ABORT.

On revision 1, BUSY can read 0 while a capture or search runs if a second
capture or search command is written less than 1 us after the first one's
acknowledge. The second command is dropped.

Revision 2 takes and drops commands as revision 3 does. A command written
right after an abort is taken only if the abort took effect, and one that
follows an ignored abort is dropped if it arrives before the search ends.
Revision 2 gives no sign of a dropped command, so its firmware cannot tell a
command dropped near the end of an operation from one that was taken.

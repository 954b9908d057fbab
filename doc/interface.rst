Rainy-AVG interface
===================

Rainy-AVG takes gated IQ samples from the reference receiver (a) and the two test
receivers (b1, b2), forms the ratios b1/a and b2/a for every time bin of every
pulse, tests each ratio against the running mean of its accumulator, and adds the
accepted ratios into 64-bit accumulator words. After a sweep the words are
streamed out on the result stream and cleared. This document gives everything
that can be seen at the ports and registers, and it is the reference for the
testbench and for the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Frequency
   * - clk
     - engine clock, all ports but APB
     - 115 MHz (8.695 ns); 25 MHz in scan shift
   * - rst_n
     - engine reset, active low
     - asynchronous assertion
   * - apb_pclk
     - APB clock, asynchronous to clk
     - 50 MHz (20 ns); 25 MHz in scan shift
   * - apb_presetn
     - APB reset, active low
     - asynchronous assertion

Each reset is asserted asynchronously and released inside the block through a
two-flop synchronizer in its own domain, so the logic leaves reset on the second
rising edge of its clock after the port rises. Both clocks must run while either
reset is asserted. Outside reset either clock may stop and start again. Its domain
holds its state meanwhile, and a command or snapshot that crosses to it waits until
it runs.

Minimum reset length. Each reset must stay low for at least 100 ns (five
apb_pclk periods, eleven clk periods). The other domain watches each reset through
a two-flop synchronizer, and 100 ns lets that synchronizer see the reset with a
full apb_pclk period to spare.

rst_n alone returns the engine to its reset state. The stream FIFOs are emptied
(up to eight beats a stream are lost), the sweep in progress is lost, and a packet
in progress stops without res_tlast. The configuration copy is cleared. The
streams transfer together, so every source has delivered the same number of beats
when the FIFOs are emptied, and the streams resume level (see Alignment). tready
falls with rst_n, asynchronously. If that fall lands within the sources' setup and
hold window around a rising clk edge at which the streams transfer, the sources can
disagree on whether that beat transferred and then resume one beat apart. rst_n must
be asserted from a register clocked by clk, so that tready falls clear of every
sampling edge. After release the engine clears every accumulator
word (the clear pass, 512 cycles) and is then idle. The APB register file keeps
its contents. The register file sees rst_n through a synchronizer, at most three
apb_pclk periods after it falls. From then until it has seen rst_n released
again, a COMMAND write with START or ABORT is refused with apb_pslverr and BUSY
reads 1. A command
accepted in the three periods before the register file sees the reset is
cancelled without an error, and so is a command still crossing when the reset is
seen. Either way no sweep starts, and BUSY returns to 0 after the clear pass,
when a status report taken after the reset shows the engine idle.

apb_presetn alone returns the register file to its reset values and sets BUSY.
The engine is not disturbed: a running sweep goes on, and its packet is still
streamed. BUSY returns to 0 only when a status report taken after the reset shows
the engine idle. No command is issued by an APB reset, and none is lost that the
engine had already taken. A command that was accepted but not yet taken by the
engine when apb_presetn falls is dropped, unless the engine takes it within three
clk periods of the fall. It is then taken with the configuration that the
registers held at its write.

Both resets together give the reset state of the whole block. Ready outputs are
low while the logic behind them is in reset: rx_*_tready and res_tvalid are 0
while rst_n is low and until the engine has left reset, and apb_pready is 0 while
apb_presetn is low and until the register file has left reset. A transfer that is
pending on APB when the reset ends completes in the first cycle that apb_pready is
1, which is on the third or fourth rising edge of apb_pclk after apb_presetn rises.
After rst_n the three counters read 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - rx_a_tdata
     - in
     - 32
     - clk
     - reference receiver sample, I in [15:0], Q in [31:16], two's complement
   * - rx_a_tuser
     - in
     - 2
     - clk
     - [0] first beat of a pulse, [1] beat inside the measurement gate
   * - rx_a_tvalid, rx_a_tready
     - in, out
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - rx_b1_tdata, rx_b1_tuser, rx_b1_tvalid, rx_b1_tready
     - in, in, in, out
     - 32, 2, 1, 1
     - clk
     - test receiver 1, as receiver a
   * - rx_b2_tdata, rx_b2_tuser, rx_b2_tvalid, rx_b2_tready
     - in, in, in, out
     - 32, 2, 1, 1
     - clk
     - test receiver 2, as receiver a
   * - res_tdata
     - out
     - 64
     - clk
     - accumulator word
   * - res_tlast
     - out
     - 1
     - clk
     - last word of the sweep's packet
   * - res_tvalid, res_tready
     - out, in
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - apb_paddr
     - in
     - 12
     - apb_pclk
     - byte address; bits [1:0] are ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - apb_pclk
     - APB control
   * - apb_pwdata, apb_prdata
     - in, out
     - 32, 32
     - apb_pclk
     - APB data
   * - apb_pready, apb_pslverr
     - out
     - 1, 1
     - apb_pclk
     - APB response
   * - scan_en, test_mode
     - in
     - 1, 1
     - none
     - held at 0 in functional operation
   * - scan_in, scan_out
     - in, out
     - 9, 9
     - none
     - scan chains; scan_out is 0 while test_mode is 0

The streams follow AXI4-Stream: a beat transfers on a rising clk edge where tvalid
and tready are both 1. The three receiver streams transfer together.
rx_a_tready, rx_b1_tready and rx_b2_tready are always equal, and they are 1 only
in a cycle in which the gate can take a beat from every stream and rx_a_tvalid,
rx_b1_tvalid and rx_b2_tvalid are all 1. In every cycle either all three streams
transfer a beat or none does, so each tready depends combinationally on all three
tvalid. A source must not make its tvalid depend on tready, as AXI4-Stream
requires, and it must raise tvalid whenever it holds a beat, whatever the other
two streams' handshakes do. A source that offered one stream's beat only after
another stream's beat had transferred would stop all three. res_tvalid does not depend on res_tready, and once raised it stays high
with res_tdata and res_tlast unchanged until the beat transfers.

Register map
------------

All registers are 32 bits wide. Unused bits read 0 and ignore writes. An access to
an address that is not listed reads 0, ignores a write and completes without an
error. Reads never answer with apb_pslverr. apb_pready is 1 in the access phase of every transfer once the register
file is out of reset, so every transfer takes two apb_pclk cycles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52415601
     - block identifier
   * - 0x004
     - COMMAND
     - WO
     - 0
     - [0] START, [1] ABORT; reads 0
   * - 0x008
     - STATUS
     - RO
     - 0x00000008
     - [2:0] engine state, [3] BUSY, [4] ENGINE_RESET, [5] ALIGNED
   * - 0x010
     - PROFILE_LENGTH
     - RW
     - 1
     - [11:0] bins per pulse (PL), 1 to 2048
   * - 0x014
     - POINT_COUNT
     - RW
     - 1
     - [11:0] sweep points, 1 to 2048
   * - 0x018
     - PULSE_COUNT
     - RW
     - 1
     - [9:0] pulses per point, 1 to 1023
   * - 0x01C
     - FLOOR
     - RW
     - 0
     - [31:0] lowest accepted \|a\|^2
   * - 0x020
     - OUTLIER_K
     - RW
     - 0
     - [15:0] outlier threshold K, in ratio LSBs
   * - 0x024
     - OUTLIER_ENABLE
     - RW
     - 0
     - [0] outlier test on
   * - 0x030
     - ALIGN_ERRORS
     - RO
     - 0
     - [15:0] alignment errors in this sweep, saturating
   * - 0x034
     - LOW_REF_BINS
     - RO
     - 0
     - [15:0] low-reference bins in this sweep, saturating
   * - 0x038
     - REJECTED
     - RO
     - 0
     - [15:0] rejected ratios in this sweep (both lanes), saturating

The engine state in STATUS[2:0] is 0 idle, 1 clear pass, 2 accumulating, 3
draining, 4 readout. STATUS[4] is 1 while the apb_pclk side sees rst_n asserted.
STATUS[5] is 1 while the input gate is joining the three streams, and 0 while it
searches for a common pulse start. Outside accumulation ALIGNED keeps its last
value, and rst_n clears it. STATUS[2:0], STATUS[5] and the three counters are a
snapshot of the engine that the block refreshes continuously. A read shows a
snapshot taken at most 40 clk periods plus 5 apb_pclk periods before the read
completes. From the fall of rst_n until a snapshot taken after its release
arrives, STATUS[2:0], STATUS[5] and the three counters are free, and BUSY can read
0 until the register file sees the reset.

The reset value of STATUS is 0x00000008: BUSY is set by apb_presetn and the
engine state reads 0 until the first report.

BUSY and commands
-----------------

BUSY is set by a START or ABORT write that is accepted, by apb_presetn, and while
the register file sees rst_n asserted. It returns to 0 when a status report shows
the engine idle, and only a report that the engine took after it accepted the last
command, or after the last reset ended. The clear pass counts as busy.

.. list-table::
   :header-rows: 1

   * - Write
     - Condition
     - Outcome
   * - configuration register (0x010 to 0x024)
     - BUSY = 0
     - written, apb_pslverr = 0
   * - configuration register
     - BUSY = 1
     - refused: apb_pslverr = 1, register unchanged
   * - COMMAND with START
     - BUSY = 0 and the configuration valid
     - accepted, BUSY set, a sweep starts
   * - COMMAND with START
     - BUSY = 1, or configuration invalid
     - refused with apb_pslverr
   * - COMMAND with ABORT (START bit ignored)
     - ENGINE_RESET = 0 and no command still crossing
     - accepted, BUSY set
   * - COMMAND with ABORT
     - ENGINE_RESET = 1, or a command still crossing
     - refused with apb_pslverr
   * - COMMAND with neither bit
     - any
     - ignored, apb_pslverr = 0
   * - any RO register
     - any
     - ignored, apb_pslverr = 0

The configuration is valid when PL, POINT_COUNT and PULSE_COUNT are not 0 and
PL times POINT_COUNT is at most 2048. A command is still crossing from its
acceptance until the engine has acknowledged it, which takes at most 4 clk plus
4 apb_pclk periods. A START is refused while the engine is in reset, because BUSY
is then 1.

The engine copies the configuration at START. Configuration writes are refused
from the START write until the engine is idle again, so the copy always holds the
values that were in the registers at the START write.

Sweep operation
---------------

A START clears the three counters, discards whatever the stream FIFOs hold, and
puts the input gate in search: it looks for a pulse start on all three streams
(see Alignment). From then on tready is 1 in each cycle in which every 8-beat FIFO
has room and all three tvalid are 1, and it is 0 in every other state, so no beat
is taken between the START write and the engine taking the command. The gate takes
one beat from each of the three FIFOs together once every two clk cycles, when all
three hold a beat, so the sustained rate is 57.5 Msample/s on each stream.

A bin is one beat triple, taken from all three streams together, in which the
reference stream's gate flag (rx_a_tuser[1]) is 1. The test streams' gate flags
are not used. Within a pulse the bins are numbered from 0. A pulse ends when

- its bin PL-1 is taken,
- a beat with the gate flag 0 is taken after at least one bin of the pulse, or
- a beat with a pulse start is taken after at least one bin of the pulse.

A pulse with no bin does not count. Beats taken after a pulse has ended and
before the next pulse start are dropped, whatever their gate flag, so gated beats
past bin PL-1 are dropped. A pulse ends only on a beat that is taken: the sources
deliver beats continuously, and a short last pulse ends on the first beat after
it whose gate flag is 0. If any source stops, no stream transfers and the sweep
waits, and ABORT ends it. A beat with a
pulse start always begins a new pulse, and it is itself bin 0 if its gate flag is
1.

After PULSE_COUNT pulses the point advances, and after POINT_COUNT points the
sweep ends at once: tready falls, the engine drains (at most 40 clk periods), and
then reads out. The same drain precedes the clear pass after an ABORT. Beats that
the FIFOs still hold, and at most one more beat from each stream accepted in the
cycle the sweep ends, are discarded at the next START. Bin b of
point p updates accumulator index i = p·PL + b in both lanes (b1/a and b2/a).

Ratio arithmetic
----------------

All of the following is exact integer arithmetic, and the model follows it bit
for bit. DIV_BITS (D) is a parameter of rainy_avg, 16 by default, 16 to 20
allowed.

For each bin, with a = aI + j·aQ:

1. m = aI² + aQ², an unsigned 32-bit value. The bin is a low-reference bin if
   m = 0 or m < FLOOR.
2. For m > 0, e is the position of m's leading one (0 to 31), and x = m·2^(31−e),
   so bit 31 of x is 1.
3. The seed index is t = x[30:23] (8 bits), and the seed is
   s = floor((2^23 + q) / (2·q)) with q = 2^9 + 2t + 1. The seed is 13 bits,
   about 2^12 / (midpoint of the index's interval of x / 2^32).
4. X = x[31:30−D], the top D+2 bits of x.
5. P = X·s. E = 2^(D+15) − P. F = floor(E / 2^12).
6. Y = floor(s·F / 2^14). Y is about 2^D·2^32 / x and never exceeds 2^(D+1).

For each test receiver b (b1 then b2):

7. NI = bI·aI + bQ·aQ and NQ = bQ·aI − bI·aQ (33-bit signed).
8. With h = D + e − 11, rI = floor((NI·Y + 2^(h−1)) / 2^h), and the same for rQ.
   Division by 2^h rounds toward minus infinity, so the sum with 2^(h−1)
   rounds to nearest, ties up.
9. Each of rI and rQ saturates to −32768 … 32767. The ratio is Q3.12: 4096
   stands for 1.0.

For a low-reference bin the ratio is not used.

Accumulator words and the outlier test
--------------------------------------

Each lane (b1/a and b2/a) has 2048 accumulator words, indexed by i.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [25:0]
     - sum I, signed
   * - [51:26]
     - sum Q, signed
   * - [61:52]
     - count n, unsigned
   * - [62]
     - low-reference flag
   * - [63]
     - outlier flag

Every bin makes exactly one update of word i in each lane, in the order in which
the bins were taken, and each update sees the word as every earlier update left
it, however close together they come. For a bin with ratio (rI, rQ):

- A low-reference bin sets the low-reference flag. Nothing else changes.
- Otherwise the ratio is accepted when n = 0, or when OUTLIER_ENABLE is 0, or
  when \|n·rI − sI\| + \|n·rQ − sQ\| ≤ K·n. An accepted ratio adds rI to sum I, rQ
  to sum Q, and 1 to n.
- A rejected ratio sets the outlier flag. Nothing else changes.

Flags are sticky until the word is read out. n cannot pass 1023 within a sweep,
because a word gets at most one update a pulse and PULSE_COUNT is at most 1023,
and a 26-bit sum of at most 1023 ratios cannot overflow. The test is against the
running mean, so a glitched first ratio becomes the reference for its word: with
K = 410, a true ratio of 0.5 and a first pulse of 3.0, the word reads sum 3.0,
count 1 and the outlier flag.

LOW_REF_BINS counts low-reference bins once a bin. REJECTED counts rejected ratios,
up to two a bin. ALIGN_ERRORS counts alignment errors. All three saturate at
65535 and are cleared at START. A counter counts an event within 40 clk periods
of the last beat involved being accepted.

Readout
-------

When the sweep's last update has been written, the engine streams the packet:
for i = 0 to PL·POINT_COUNT − 1, the b1/a word i and then the b2/a word i, each
unchanged, 2·PL·POINT_COUNT words in all, with res_tlast on the last word. Each
word is cleared as it is read, so after the packet every word is zero. res_tready
may stall the stream at any point for any time. The sweep is complete, and the
engine idle, once the last word has transferred.

Alignment
---------

The sources deliver their beats continuously and in step, so in normal operation
the three FIFO heads carry a pulse start together. The streams transfer together,
so every source has delivered the same number of beats at any moment. A slot is a
phase-0 cycle in which all three FIFOs hold a beat. The gate takes beats and
makes every decision below only in slots, so a cycle in which a FIFO is empty
counts for nothing: not for the search, its window or the catch-up.

While the three heads all carry a pulse start, or none does, the gate takes them
together. If the pulse-start flags of the three heads differ, that is an
alignment error: ALIGN_ERRORS counts it, the pulse in progress ends (it counts if
it had a bin), the three heads are not taken, and the gate goes into search.

In search, in each slot, the gate drops a head that does not carry a pulse start
and holds a head that does. When all three heads hold a pulse start in one slot,
the search ends and that triple is taken as the first beat of a pulse. The search
window is 8 slots, counted from the first slot in which a head holds a start. If
the three heads do not all hold a start by the eighth such slot, every held start
is dropped in that slot, and the gate catches up before it searches again. Each
stream that held a start falls one beat behind the others for every slot it held
without being dropped. In catch-up, each stream that is behind drops one head a
slot, whatever it carries, until it is level, while the streams that are level
take nothing. Then the search starts afresh.

For example, a lone false start on stream a is held for seven slots while b1 and
b2 drop seven beats, and all three drop a beat in the eighth slot. In catch-up a
drops seven more beats while b1 and b2 wait, so the streams are level again and
the next common pulse start pairs.

A held stream's beats wait in its FIFO, so a search that ends by pairing leaves
that stream's FIFO holding as many beats more than the others as it held slots,
and a later search can add to the difference. The FIFOs hold 8 beats, so no two
streams may differ by more than seven. When a slot's hold would take them further
apart, because a held stream's FIFO holds 8 beats and a stream that drops a beat
holds one, the window closes in that slot as it does in its eighth slot. From
level streams, an offset of d beats between the sources (d at most seven) is
absorbed by the hold within the window when the pulse period is more than d + 7
beats. With shorter pulses, a search that begins after the leading sources have
passed a pulse start that the lagging source still has ahead pairs that pulse with
the next pulse of the others, and no error is counted. An offset of eight beats or more is not closed,
because a window and its catch-up drop the same number of beats from every
stream. The streams then pair only starts that lie within seven beats of each
other, and if none do, the sweep waits until ABORT. ALIGNED in STATUS reads 0
during search and catch-up.

Emptying the FIFOs, by rst_n or at START, leaves the streams level, with the next
beat of every source at the same place in its sequence. The next search therefore
pairs the sources' pulses as the first search after START does, and each bin is
formed from the three streams' beats of one pulse whatever the sources did with
tvalid before the FIFOs were emptied. Gaps in the streams do not change any
outcome in this section.

The search and the catch-up count no further errors. START puts the gate in
search, so the first pulse of a sweep is always a common pulse start.

ABORT
-----

.. list-table::
   :header-rows: 1

   * - Engine state when it takes the ABORT
     - Outcome
   * - idle
     - clear pass, then idle
   * - clear pass
     - the clear pass goes on, then idle
   * - accumulating
     - tready falls and no further bin is taken, the lanes drain, no packet is
       sent, clear pass, then idle
   * - draining
     - the drain runs to its end, no packet is sent, clear pass, then idle
   * - readout
     - the packet is completed with res_tlast, then a clear pass, then idle

After an ABORT every accumulator word is zero, so the next sweep starts from zero.
The counters keep their values until the next START.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two bins on one word in one lane, 2, 4, 6, 8 or more cycles apart
     - the later update sees the earlier one's whole word (sums, count, flags),
       as if the updates were far apart
   * - readout or clear pass against an update
     - cannot meet: the readout starts after the last update is written, and
       the clear pass after the drain
   * - readout read against its own clear of the same word
     - the read returns the word, the clear follows it, and every word is zero
       after the packet
   * - START, ABORT or a configuration write while BUSY
     - START and configuration writes are refused with apb_pslverr; ABORT is
       taken unless a command is still crossing (see BUSY and commands)
   * - ABORT in each engine state
     - see ABORT
   * - rst_n alone, apb_presetn alone, both together
     - see Clocks and resets
   * - a command crossing when either reset falls
     - the command is taken once or dropped, never repeated or invented, and
       BUSY clears only on a fresh idle report
   * - pulse-start flags that differ between the three heads
     - an alignment error and a search (see Alignment)
   * - a pulse shorter than PL
     - it ends on the first beat after it with the gate flag 0, or on the next
       pulse start, and counts as a pulse
   * - res_tready low at any point of the packet
     - the stream waits with the word held; no word is lost or repeated

Scan and test
-------------

In functional operation scan_en and test_mode are 0. test_mode = 1 makes every
clock gate transparent, replaces each reset synchronizer's output with its reset
port, and enables scan_out. Chains 0 to 7 hold the clk registers and chain 8 the
apb_pclk registers; each chain shifts on its clock's rising edge while scan_en is
1. scan_out[k] is the last register of chain k ANDed with test_mode.

Rainy-AVG plan
==============

Rainy-AVG is the averaging engine in the receiver of a pulsed network analyzer.
It takes gated IQ samples from the reference receiver (a) and two test receivers
(b1, b2), forms the ratios b1/a and b2/a for every time bin of every pulse,
rejects outliers against the running mean and adds the accepted ratios into
accumulators held in eight 512x64 SRAMs, one word for each sweep point and time
bin. When the sweep ends, a readout sequencer streams the sums out and clears
them. The block is one flat level, ``rainy_avg``, on IHP SG13G2 at 115 MHz,
closed under long-life rules. Everything seen at its ports and registers is
specified in the interface specification. This document
explains how the block is built and derives its main sizes and margins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Registers
   * - clk
     - clk
     - 115 MHz, 8.695 ns
     - 25 MHz, 40 ns
     - everything but the APB register file
   * - apb_pclk
     - apb_pclk
     - 50 MHz, 20 ns
     - 25 MHz, 40 ns
     - APB slave and register file

The two clocks are asynchronous. Each has its own active-low reset (rst_n,
apb_presetn), asserted asynchronously and released through a two-flop
synchronizer in its own domain. The engine stays on rst_n and the register file
on apb_presetn. Each domain also watches the other domain's reset through a plain
two-flop synchronizer and uses it to clear its own end of every handshake
synchronously, so a reset of one domain alone can neither repeat nor invent a
command or a status event. The interface specification gives each reset's
outcome and its minimum length.

The minimum reset length is 100 ns for both resets. It follows from the slower
clock. The other domain's synchronizer needs the reset to span two rising edges
of apb_pclk (40 ns) plus one more period for a sample that resolves late (20 ns),
which gives 60 ns. For rst_n alone the register file must also clear its request
and that level must reach clk before the engine leaves reset: the watcher by 40
ns, the clear by 60 ns and the crossing by about 69 ns. 100 ns leaves about 30 ns
of that, for a clock that starts or stops near the reset.

There are two sign-off modes. In ``func``, scan_en and test_mode are 0. In
``shift``, test_mode is 1 and scan_en is left free, so one set of 25 MHz
constraints times both the shift and the capture cycle. test_mode makes every
clock gate transparent and replaces each reset synchronizer's output with its
reset port. Scan is full: chains 0 to 7 hold the clk registers, balanced, and
chain 8 the apb_pclk registers, so no chain crosses a domain. Each scan_out is
the AND of test_mode and its chain's last register, through a kit AND cell that
the RTL instantiates, so in func the port is constant and no clk path reaches it.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - input gate
     - rx_gate
     - clk_front, clk_ratio
     - 8-deep FIFO per stream, joint transfer, join, alignment and search, bin,
       pulse and point
       counters, accumulator index, \|a\|^2 and the floor test
   * - ratio unit
     - ratio_unit, recip_seed
     - clk_ratio
     - normalization, reciprocal seed, one Newton step, b·conj(a), multiply by
       the reciprocal, shift, round and saturate
   * - accumulator lane
     - acc_lane (two)
     - clk_lane_n, clk_lane_s
     - bank mux, forwarding, outlier test, add and write-back for one ratio
   * - accumulator bank
     - acc_bank (eight)
     - clk_lane_n, clk_lane_s
     - one SRAM macro with its read capture register
   * - engine control
     - engine_ctrl
     - clk_front
     - phase, state machine, counters, clock requests
   * - readout
     - readout
     - clk_out
     - clear pass, read-and-clear, result FIFO and stream
   * - registers
     - apb_regs
     - apb_pclk
     - APB slave and register file, BUSY
   * - crossings
     - cfg_sync, status_sync
     - both
     - commands and configuration to clk, status back to apb_pclk
   * - wrappers
     - clock_gate, sync_2ff, reset_sync
     - any
     - sg13g2_slgcp_1 clock gate, two-flop synchronizer, reset synchronizer

The engine runs on a fixed two-cycle slot. A free-running phase bit gives b1/a
the even cycles and b2/a the odd ones, and the gate takes a beat from all three
streams only in an even cycle, when all three FIFOs hold one. One bin every two
cycles at 115 MHz is 57.5 Msample/s on each stream. Lane 1 reads its banks only
in even cycles and lane 2 only in odd ones, and each writes in the other parity.
The pipeline never stalls, so the only back-pressure is tready.

Input gate
----------

The three receiver streams transfer together. The gate drives one ready for all
three, which is 1 only while every FIFO has room and all three tvalid are 1, so
in every cycle either every source delivers a beat or none does. Every source has
therefore delivered the same number of beats at any moment. When the FIFOs are
emptied, by rst_n or at START, each stream resumes at the same beat of its source,
and the next search pairs the sources' pulses exactly as the first search of a
sweep does, whatever the sources did with tvalid before. Pulse-start flags alone
cannot tell one pulse from the next, so the gate must never let the streams drift
apart by a discard. With a ready for each stream, a stream that had stalled lost
fewer beats at a discard than the others and was then paired with the neighbouring
pulse.

The ready depends on the three tvalid through one AND gate. The receiver budgets
leave 8.695 − 3.5 − 3.5 − 0.26 = 1.43 ns for that port-to-port path, and the
receiver pins and the gate's FIFOs all sit on the west edge.

The search holds a stream's start for up to seven slots while the others drop
beats. The held stream's source cannot be stalled on its own any more, so its beats
queue in the gate, and each FIFO is 8 deep. A held stream then holds up to seven
beats more than another, and that other stream still has a beat to drop. The
gate acts only in a slot in which all three FIFOs hold a beat, so a gap in one
stream stalls the search, its window and the catch-up instead of counting against
them. The difference that a successful search leaves stays in the FIFOs, and a
later search can add to it. A hold that would take two FIFOs eight beats apart
therefore closes the window in that slot, as the eighth slot does. The streams
then never differ by more than seven beats, every FIFO has room whenever another is
empty, and the join never waits for a beat that cannot arrive. The deeper FIFOs
add 408 register bits.

The joint ready falls with rst_n, because no port may accept a transfer while the
logic behind it is in reset. If that fall lands within the sources' setup and
hold window around a clk edge, they can be left one beat apart, so the integration
notes ask for rst_n to be asserted from a register clocked by clk. The ready
also asks each source to raise tvalid whenever it holds a beat. A source that
offered b1's beat only after a's had transferred would wait for itself.

The crossings carry no data that a reset can change while the other domain samples
it. At an accepted command write, apb_pclk loads the command's kind and the
configuration into a copy beside the request toggle, in the same edge that toggles
the request. The copy has no reset, so neither reset changes it while clk samples
it at the take, and a command that meets apb_presetn is taken with its own
configuration or dropped. The copy's load needs a completed write, and pready is a
register that apb_presetn clears, so the load cannot open during the reset.

The copy also holds the request level that its command set. An APB reset clears
the toggle, and that edge can reach the take one clk edge before clk has seen the
reset, if its path is a few ns shorter or the reset's synchronizer resolves late.
clk would then see a new request and take the last command again. The take issues
a command only when the copy's level equals the synchronized request, which the
edge of a reset never does.

The status holding register in clk has no reset either. It loads from an enable
register that rst_n clears, in the edge that raises the request, so it never
changes while apb_pclk can capture it.

Accumulator lane
----------------

Each lane updates one word per bin. The read-modify-write loop below is the
block's hardest path, because a short profile revisits a word before its previous
update has been written. Rather than stall, the lane forwards.

The lane registers every request at its input first (edge R below). The ratio
unit sits in the west region and the macros in the channels, so a request that
went straight from the ratio unit to the macro pins would have the whole wire
across the west region and the bank address, enable and data mux in one cycle.
With the request register in the channel, the mux works from registers beside
the macros. The update's valid, index, ratios and low-reference flag, the
readout's read valid and index, the zero valid, zero-all and index, and the
phase bit all pass the same register, so every access of the lane moves one
cycle later together and the lane behaves as before, one cycle behind its inputs.

.. list-table::
   :header-rows: 1

   * - Edge
     - Cycles after the request
     - Stage
   * - R
     - 1
     - request register samples the lane's inputs
   * - E0
     - 2
     - SRAM samples the read address
   * - E1
     - 3
     - DOUT captured in the bank's register beside the macro
   * - E2
     - 4
     - bank mux and forward select; a readout word leaves the lane here
   * - E3
     - 5
     - n·rI, n·rQ and K·n for the incoming count
   * - E4
     - 6
     - count chosen (n or n + 1 from the previous decision), differences with
       the forwarded word
   * - E5
     - 7
     - L1 sum, compare, decision and the new word; the reject event is registered
       here
   * - E6
     - 8
     - write register
   * - E7
     - 9
     - SRAM samples the write

Read to write-back is 7 cycles (E0 to E7), which is odd, so a lane's reads and
writes fall in opposite parities and a single-port macro never sees both in one
cycle. A revisit 2 cycles later takes the whole previous word from the E5
register into its E4 stage. Revisits 4 and 6 cycles later take it into E2 from
the E5 register or the write register. At 8 cycles the SRAM already holds it.
The request register adds a cycle ahead of the loop and none inside it, so these
distances hold.

The readout sees the extra cycle. A word that it requests in cycle t comes back
from the lane in cycle t + 4, and the readout delays its last-word mark to
match. Every consumer of the lanes' busy flags (the lane clock enable and the
drain) sees the request register, because each lane's busy includes it. A zero
write of the clear pass therefore keeps clk_lane running for the cycle that it
waits in the register.

Memories
--------

Eight RM_IHPSG13_1P_512x64_c2_bm_bist macros, 784.48 x 191.34 um, with every
signal pin on Metal2 along the bottom edge and the supply pins on Metal4. Bank
(k, b) holds ratio k and the words with i mod 4 = b at address i div 4. BIST
inputs are tied off, A_DLY is tied to 1 and the bit mask is all ones.

The read path sets the clock. At the slow corner the macro's clock to DOUT is
6.53 ns, or 7.25 ns with the 1.11 late derate. With 0.26 ns of setup uncertainty
and 0.29 ns of scan-flop setup, 8.695 − 7.25 − 0.26 − 0.29 = 0.9 ns is left for
wire and for skew between A_CLK and the capture register. DOUT therefore goes
straight into a capture register beside each pin, with at most 0.2 ns of wire,
and the bank mux comes a cycle later. A_CLK and its 64 capture registers hang on
one leaf driver, and A_CLK never arrives after them.

Clock structure
---------------

clk enters at the west edge at the spine. A root buffer there drives the ratio
unit's root gate (clk_ratio), the first always-on buffer, and a trunk along the
spine. The trunk has a repeater in the spine's gap over the middle of the west macro
column, a second where the street meets the spine, and a third in the gap over the
east column. The street repeater drives the two lane gates (clk_lane_n and
clk_lane_s, one enable) at the centres of channels N and S, and the east repeater
drives the readout's gate (clk_out) and a second always-on buffer for the east region,
so the always-on branch, clk_front, comes in two parts. Each root gate is an
sg13g2_slgcp_1 and drives only an sg13g2_buf_16 beside it, because a drive-1 gate
cannot drive a trunk. The nets from the port to that first buffer level are the
trunk. They carry a double-width, double-spacing rule on Metal4 and Metal5, and so
does the apb_pclk port net, which is that clock's path from its port to its first
buffers.

Below the first level each branch splits in two. A branch head, a buf_16 at the
centre of the branch's registers, drives the register tree, and a gate-group buffer
drives each group of up to 8 fine-grain gates in one zone (below). A fine-grain gate sits at the centre
of its registers and drives one buffer beside it, which drives the top of its own
tree. The apb_pclk port is split the same way. A branch head or gate-group buffer
more than 300 um from its branch buffer gets a buf_16 halfway, because those
first-level nets run up to about 1,000 um.

Every tree below a branch head or a gate's buffer is 8-ary and is built by the tree
stage itself (flow/cts.tcl). The loads are halved by position, along the longer side
of their box, until no group holds more than 8, and the groups are kept as equal as
the count allows. A driver goes at the centre of each group, and the drivers are
grouped again in the same way until 8 or fewer remain. Each driver is the smallest
buffer whose load (the group's pins plus a star of wire from the centre at
0.12 fF/um, the mean of Metal4 and Metal5) stays within 0.10 pF for a buf_4,
0.20 pF for a buf_8 and 0.40 pF for a buf_16. At those loads each gives about
0.17 ns of slew at slow before wire resistance. Above the leaves a driver is at
least a buf_8, which is 0.05 ns faster than a buf_4 at the same load. Every register
below a level pays its delay, while its power is shared by 8 leaves or more. A group
too wide for a buf_16 is halved again. All loads of one tree are the same number of
stages below its root, so the tree needs no dummy loads and no balancing of its own.

The macro rows part the core into five zones for the trees: the west region, channel
N, the spine with the street, channel S and the east region. They meet at the west
and east edges of the macro columns and at the middle of the spine's two macro rows,
so that an SRAM's clock pin goes with the channel that it faces. A tree groups each
zone's loads apart, so every leaf and every driver above it lies within one zone, and
no net below a branch head crosses a macro row. Where a tree's top drivers lie in
more than one of channel N, the spine and channel S, each zone's top drivers get a
head of their own, one level up. A channel's head stands in the west or east region,
whichever is nearer, level with its drivers, so that its wire enters from the
channel's open end. The tree stage stops on any clock net below a branch head that
joins two of those three zones. Only the ratio unit's tree needs heads, since its
registers lie in the west region and both channels.

An SRAM's A_CLK must never arrive after the 64 registers that capture its DOUT, and
with 8 loads a driver it cannot share a leaf with all of them. Its capture registers
therefore get 8 leaves of their own, in two groups of 4 leaves, and A_CLK hangs on the
first group's net. A_CLK thus arrives one leaf stage ahead of every capture register
(about 0.15 ns at slow), which the read path gains and the write path's setup to the
macro pays. The macro's subtree joins its lane's register tree three levels up, and
the lane's other registers get a one-load stage where needed to reach the same depth.

The subtrees still differ in latency, because they differ in depth (1 to 3 levels
below their root) and in how far they are from the port. A chain of buf_2 cells
ahead of each earlier subtree, at its branch head's input or at its gate's clock
input, brings its mean latency at the slow corner up to the latest subtree's. One
buf_2 stage adds about 0.10 ns, or 0.13 ns into a buf_16 head, so the chains are
built in two passes: whole stages below each gap first, then, after timing the tree
again, the rest to the nearest stage. The chains lengthen the clock path that two
branches do not share, and the derates charge that to setup (about 0.17 ns for ten
stages at slow).

Tree sizes
~~~~~~~~~~

clk has 6,104 register clock pins and 8 SRAM clock pins (tenth pass). A register's CLK pin is
2.9 fF at typical and an A_CLK 3.8 fF, 17.0 pF together. Switching that at 115 MHz
and 1.20 V takes C·V²·f = 2.8 mW, whatever the tree. At 8 loads a leaf the pins need
at least 713 leaves. Their wire, at the 19 fF per leaf net that release 1.1 measured,
adds 2.2 mW, and 713 buf_4 leaves take about 3.0 mW of internal power of their own,
so no tree with buf_4 leaves at fanout 8 comes below about 8 mW.

A leaf with its 8 pins (23 fF) and about 150 um of wire in its group (18 fF) has a
load of about 41 fF. A buf_4 drives that with about 0.05 ns of slew at typical and
0.09 ns at slow, which meets the 130 ps target at register clock pins. A buf_16 would
give 0.025 ns at typical, faster than needed, for four times the internal power, and
its 17 fF input is 4.6 times a buf_4's on the net above it.

The trees hang under 69 roots (61 on clk), and groups that are not a multiple of 8
leave part-filled leaves, more of them since groups stay within their zones. On the
eleventh pass the tree stage builds 855 leaf drivers (826 buf_4, and 26 buf_8 and 3
buf_16 where a group is wide), 199 drivers above them (185 buf_8 and 14 buf_16) and
400 buf_2 balance stages on clk, and 420 buf_2 stages with those of apb_pclk. The
largest tree, the ratio unit's registers (1,687 pins), is 213 leaves, 27 and then 4
drivers, under its three zone heads (west region, channel N and channel S) below its
branch head.

Figures
~~~~~~~

Skew, insertion delay and tree slew are the tree's own figures: slow corner,
propagated clocks, extracted parasitics, and no on-chip variation or end-of-life
derate. The derates are margins of the timing checks, where they already act on the
launch and capture clock paths, so adding them to the tree's figures would count them
twice. The own clock-tree check (scripts/check_clock_tree.tcl) reads the tree on this
basis, and it prints the latest arrival with the SDC's derates as well, which
doc/integration.rst gives the chip. It also compares each A_CLK with the earliest of
its capture registers at every corner and mode.

The budgets are 0.6 ns of skew, 2.7 ns of insertion delay and 0.35 ns of slew at
every tree pin at the slow corner. Sign-off holds register clock pins to 150 ps at
the typical corner, which is about 0.23 ns at slow. A tree built exactly to the
budgets fails after any later change: the tree stage's placement estimates read
more skew and slew than the routed tree, and the ECO rounds move the routed tree by
a few picoseconds. The routed tree is therefore built to 0.50 ns of skew, 2.55 ns of
insertion delay and 0.30 ns of slew at every tree pin at slow, and register clock
pins to 130 ps at typical. The tree stage times its balance chains on placement
estimates, and a long chain of buf_2 stages comes out slower once routed, so the ECO
rounds take stages off the end of a chain whose subtree's latest register arrives
more than 0.25 ns after the median register at slow, one stage for each 0.13 ns over.
The rounds also split a leaf with a register clock pin over 0.23 ns at slow by the
side of its driver, and put a buf_16 at the driver of a tree input over 0.35 ns. On
the eleventh pass neither found a pin.

The latest register's clock path, level by level, against the routed target of
2.55 ns, is the own check's stage listing on the final database of the eighth pass
(runs/eighth_pass.rst, slow corner, func):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Arrival at its output
     - Level's share
   * - port and root buffer
     - buf_16
     - 0.199 ns
     - 0.199 ns
   * - trunk to the street
     - two buf_16 repeaters, about 1.4 mm of double-width Metal5
     - 0.547 ns
     - 0.348 ns
   * - root gate and its first buffer
     - slgcp_1 and buf_16 (lane S)
     - 0.971 ns
     - 0.424 ns
   * - balance stages
     - five buf_2
     - 1.539 ns
     - 0.568 ns
   * - branch head
     - buf_16
     - 1.720 ns
     - 0.181 ns
   * - tree below
     - a macro's subtree, buf_8, buf_8 and a buf_4 leaf
     - 2.428 ns
     - 0.708 ns
   * - latest register, u_lane2.u_bank1.capture_word[31]
     -
     - 2.433 ns
     - 0.117 ns below the target

The balance brings each branch's mean to the latest subtree's mean at the tree stage,
and the registers of one branch spread round that mean. In lane S the capture
registers sit three levels below the branch head and are the branch's latest, so
the latest register of the block carries balance stages of its own.

The trunk's rule binds its wires between cells. Where a trunk wire reaches a pin,
only the via stack and its landing metal count as part of the pin, so every trunk
piece off Metal4 and Metal5 must lie wholly within 0.6 um of one pin shape. The
figure comes from the kit's stack. A Via2, Via3 or Via4 cut is 0.19 um square with
0.05 um of end enclosure, so a plain landing is 0.29 by 0.20 um and reaches 0.145 um
from the cut's centre. A landing between two stacked cuts has no wire of its own and
must still meet the minimum area of 0.144 um2, which takes 0.72 um of metal at
0.20 um width. While it encloses its cut, such a landing reaches at most
0.72 - 0.145 = 0.575 um from the centre, and the router's patches reach 0.57 um. The
cells' pins are on Metal1 and the clk port is on Metal3, so a trunk net cannot meet
them on Metal4. A Metal3 run from a pin to a stack some way off, a link between two
pins on Metal2 or Metal3, and a Metal2 offset from Via1 to Via2 are therefore all
trunk wire, and the own clock-tree check fails on each of them. Each ECO round moves
a Metal3 run that ends in a stack onto Metal5 at the rule's width, over a new stack
at its pin, where no other net's wire is in the way: the new Metal5 keeps the rule's
spacing, and the stack's Metal4 at the pin, its landings and patch, the layer's own
spacing, since it is pin access at single width. Links between two pins and the
offsets at Metal1 pins are not moved yet.

Clock nets other than the trunk with a load more than 400 um from their driver get
the trunk's double width and spacing on Metal4 and Metal5 as well, which about
halves their wire resistance without adding a stage. The ECO rounds hold every net
with a non-default rule out of their router and compare the clock wires at the end
of each round, so the trunk keeps its routed wires. The tree's history, pass by pass,
is in runs/clock_tree.rst.

Floorplan
---------

.. code-block:: text

          north edge of the core
        +-----------+--------------+------+--------------+-----------+
        |           | b1 bank 0 R0 |      | b1 bank 1 R0 |           |
        | west      |-------- channel N: lane 1 ---------|  east     |
        | rx_gate   | b1 bank 2 MX |      | b1 bank 3 MX |  readout  |
   rx_* | ratio_unit|              | st   |              | apb_regs  | res_*
   clk >| clk_ratio |=========== spine: trunk ===========|  crossings| apb_*
        |           | b2 bank 0 R0 | reet | b2 bank 1 R0 | clk_out   |
        |           |-------- channel S: lane 2 ---------|           |
        |           | b2 bank 2 MX |      | b2 bank 3 MX |           |
        +-----------+--------------+------+--------------+-----------+
          south edge: scan ports   (R0 pins face down, MX pins face up; not to scale)

The macros form two quads, north for lane 1 and south for lane 2. In each quad
two macros face down and two face up across a horizontal channel that holds the
lane, the capture registers and the write drivers, so the 64-bit buses stay in
the channel. A 40 um street between the two macros of each row joins the spine
to both channels, because no signal can cross a macro row north to south on
Metal1 to Metal4. The quads need 2 x 784.48 + 40 = 1609 um of width and
4 x 191.34 = 765 um of height plus the two channels and the spine.

Core size
~~~~~~~~~

The core is sized from synthesis. The floorplan stage takes the synthesized cells
with the synthesis buffers removed, costs every flop as its scan twin, adds 28% for
the clock tree and timing repair, and adds the macros. The core holds all of that at
52% utilization in a 3:2 outline, with the width rounded up to the 0.48 um site and
the height to the 3.78 um row. Core margins of 10.08 um (21 sites) and 11.34 um (3
rows) make the die.

The first estimate of 32,000 logic cells was low. Trial synthesis gave 45,024 to
47,753 logic cells over DIV_BITS 16 to 20 (runs/trial_netlist.rst), and the divider
and the ratio unit's wide multipliers account for most of the difference. The planned
size is therefore about 45,000 logic cells at DIV_BITS 16, and the sign-off limit on
cells is twice that, because the mapper's buffers, which the floorplan stage removes,
about double the synthesized count.

The growth allowance comes from the last full pass. The first full pass used 18% and
came out at 53.5% on the final layout (runs/first_full_pass.rst), so the allowance
went to 28%. The eighth pass (runs/eighth_pass.rst) rebuilt the clock tree for power,
and its 758,476 um2 of synthesized and scan cells grew to 865,159 um2 once placement
was repaired and to 907,033 um2 in the final layout, that is 19.6% in all and 4.8%
after placement. At 28% its outline came out at 50.4%, so we now take 19.6%. The
tenth pass's 8-deep stream FIFOs added 494 flops, and its final layout came out at
52.03%. The figures are:

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - synthesized standard cells, 46,235 logic cells, 6,375 flops (tenth pass)
     - 701,400 um2
   * - scan twins (49.0 to 63.5 um2 a flop)
     - +92,500 um2
   * - clock tree and repair, 19.6%
     - +155,600 um2, so 949,500 um2 projected
   * - eight SRAMs
     - 1,200,800 um2
   * - core at 52%
     - 4.14 mm2, 2490.72 x 1663.20 um
   * - die with the margins
     - 4.23 mm2, 2510.88 x 1685.88 um

The die lies inside the specification's window of 4.05 to 4.30 mm2, which is the
outline that 52% gives for 2.06 to 2.19 mm2 of cells and macros.

The floorplan check holds the final layout to 52% within one point. In CI it judges
the repaired placement, with the 4.8% still to come added to its cells, and allows
half a point more there. One point of utilization is about 40,500 um2 of cells, or
4.7% of a repaired placement's cells, so the final layout keeps within its point for
a growth after placement from about 0.1% to 9.5%. The eighth pass measured 4.8% with
the present tree, and release 1.1 measured 13.1% with the old one.

The quads take 2 x 784.48 + 40 = 1609 um of width, which leaves 857 um for the west
and east regions together. They are not equal, because the units differ in size: in
the second pass the west units (input gate and ratio unit) took about 430,000 um2 of
repaired cells and the east units (readout, register file, crossings and engine
control) about 120,000 um2. With equal regions the ratio unit spilled into both
channels and the east region, which stretched its clock tree across the die and gave
-0.813 ns of placed setup. The west region therefore takes 70% of the spare width,
616.80 um in the tenth pass, and the east region the rest. The street, 40.16 um on the site grid, is
not on the core's centre line. The four macro rows take 765.4 um of height. The spine
comes to 31.68 um on the row grid and each channel to 432.36 um. The south quad sits
on the south edge and the north quad ends 1.44 um below the north edge. Every macro
has a 4 um halo with a hard blockage and cut rows, so capture registers can sit
beside the pin edges.

In the release 1.1 outline the west region was 625.92 um wide and the ratio unit had
64.3% of its registers there. In the smaller outline the placer draws more of the
unit towards lane 1's logic in channel N (see the ninth pass's record). A trial with
the west region kept at 625.44 um (73% of the spare width) placed only 43.8% of
them inside, so the region's width is not what holds the unit, and the share stays
at 70%.

The spine has a hard blockage from the macro stage on, because logic placed there
straddles a macro row and routes around it. The street stays open, and a 20 um gap
over the middle of each macro column takes a trunk repeater (see Clock structure).

The south quad is flush with the south edge, so the scan ports sit below the west
region (scan_in, scan_en, test_mode) and below the east region (scan_out).

Unit placement
~~~~~~~~~~~~~~

The units are not fenced into their regions. The installed global placer diverges
(GPL-0304) with any placement region, exclusive or inclusive, because it charges the
whole design's fixed area, macros and halos included, to each region. The units are
held in place by the floorplan and by the placement stage instead:

- the west region takes 70% of the width beside the quads, so the input gate and
  the ratio unit have room at the placement density of 0.55,
- hard blockages on the spine and on the street beside each macro row keep cells out
  of the places where their nets would have to detour around a macro row,
- after the final global placement pass, every capture register moves to its A_DOUT
  pin and every lane register that lies outside its own channel moves to the nearest
  point of that channel, and the repair stage legalizes them.

Every other cell stays where the placer's wirelength puts it. The specification sets
no target for how much of a unit lies in its region, so the floorplan check
(scripts/check_floorplan.tcl) prints these shares as figures. It fails on them only
when it cannot compute them, that is when a clock port or a unit's registers are
missing or a cell cannot be given to a unit.

The check counts a unit's registers by their instance names. Synthesis flattens the
design and numbers every other cell, so the check gives each of those to the unit
whose named cells it reaches through the fewest nets, and the cell figures are
therefore an estimate. The clock tree belongs to no unit. A cell is inside when its
centre lies in the unit's region, with the west and east regions bounded by the
quads' outer edges and each channel by its quad's two macro rows and halos. The span
runs from the 10th to the 90th percentile of the register centres. Each row below
comes from one unit_share line and one unit_spread line of the check on the final
database of the tenth pass (runs/tenth_pass.rst, flow at commit d01116f):

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
     - Cells
     - Inside, by count and area
     - Registers
     - Inside
     - Register span
   * - u_rx_gate
     - west
     - 8,163
     - 93.1%, 92.8%
     - 1,352
     - 92.5%
     - 488 x 820 um
   * - u_ratio_unit
     - west
     - 23,543
     - 52.0%, 50.3%
     - 1,492
     - 45.0%
     - 969 x 809 um
   * - u_lane1
     - channel N
     - 9,794
     - 94.1%, 95.9%
     - 1,148
     - 99.8%
     - 856 x 408 um
   * - u_lane2
     - channel S
     - 10,456
     - 94.7%, 96.5%
     - 1,148
     - 99.9%
     - 802 x 408 um
   * - u_readout
     - east
     - 2,230
     - 78.7%, 84.0%
     - 671
     - 89.0%
     - 514 x 556 um
   * - u_apb_regs
     - east
     - 1,049
     - 49.0%, 52.2%
     - 122
     - 57.4%
     - 324 x 155 um
   * - u_cfg_sync
     - east
     - 2,377
     - 52.8%, 46.0%
     - 268
     - 38.1%
     - 527 x 163 um
   * - u_status_sync
     - east
     - 364
     - 97.5%, 98.8%
     - 112
     - 100.0%
     - 180 x 91 um
   * - u_engine_ctrl
     - east
     - 264
     - 77.3%, 77.6%
     - 58
     - 82.8%
     - 192 x 166 um

The lanes stay in their channels, because the placement stage puts their registers
there. The ratio unit does not stay in the west region. 55% of its registers lie in
the channels, and its registers cover 1.44 x 0.98 mm (x from 91 to 1535 um, y from
331 to 1306 um), which the clk_ratio tree has to span. The east units now sit mostly
in the east region. Neither region is short of room, since standard cells fill 30.4%
of the west region and 23.8% of the east region against the global placement's
target density of 0.55, which points to the units' connections to the lanes as what
pulls the ratio unit into the channels. In the fifth pass, in release 1.1's larger
outline, 64.3% of the ratio unit's registers were in the west region.

Power grid
~~~~~~~~~~

Metal1 rails, horizontal Metal5 straps (1.2 um at a 30.24 um pitch, along the middle
of a row) and vertical TopMetal1 straps (2.2 um, in VDD and VSS pairs 2.0 um apart at
a 100.8 um pitch, with one pair on the street's centre line) form the grid. The TopMetal1
straps are the block's supply pins, and nothing is drawn on TopMetal2. The Metal5
straps run parallel to the rails, so the rails are fed from TopMetal1 through stacked
vias, and the straps sit mid-row so that they do not block those stacks. The Metal5
pitch makes a VDD strap cross the 38.8 um VDD! band of every macro. The pair on the
street's centre line feeds the rails in the streets, which macros cut off on both sides. The
grid is sized for 80 mW with one SRAM at its full 8.7 mA, against 24 mV and half the
technology LEF's current limits:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst current
     - Limit
     - Drop
   * - Metal1 rail over a 100.8 um span
     - 18 uA
     - 220 uA
     - 0.12 mV
   * - rail-to-TopMetal1 via stack
     - 36 uA
     - 1 mA
     - 0.6 mV
   * - Metal5 strap feeding one SRAM
     - 0.56 mA
     - 1.2 mA
     - 1.2 mV
   * - TopMetal1 strap fed at its ends only
     - 2.8 mA
     - 16.5 mA
     - 10 mV

These are estimates from an assumed power. The static drop is measured at sign-off.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - clk period
     - 8.695 ns, 0.26 ns setup and 0.05 ns hold uncertainty
   * - derates
     - late 1.11 on cells (5% OCV and 6% end of life), 1.05 on nets, early 0.95,
       every corner and mode
   * - placed timing before routing
     - slow-corner WNS within 5% of the period (−0.43 ns), with scan, clock gates,
       derates and uncertainty
   * - SRAM read
     - 0.9 ns for wire and skew, wire at most 0.2 ns
   * - ports
     - rx 3.5 ns, res 3.9 ns, APB 10 ns, test 10 ns (scan_out constant in func)
   * - crossings
     - set_max_delay 8.695 ns
   * - slew
     - 0.75 ns data, 0.35 ns clock at slow; tree built to 0.23 ns at slow
   * - clock tree
     - skew 0.6 ns, insertion delay 2.7 ns, without derates; built to 0.50 ns,
       2.55 ns and 0.30 ns of tree slew once routed, and 130 ps at typical on
       register clock pins
   * - ECO repair margins
     - setup repaired to 0.41 ns by sizing alone and hold to 0.05 ns, in func and
       then in shift, and hold repair keeps the setup target of 0.35 ns; the
       0.06 ns between them is what the routed result lost against a round's own
       view in the fourth pass
   * - IR drop
     - 2% of 1.2 V, 24 mV per rail
   * - idle power
     - standard cells at most 15% of the workload's
   * - throughput
     - 57.5 Msample/s per receiver (bench figure rx_msps)

RTL freeze
----------

The RTL is frozen at commit 9037b68, in which the lanes register their SRAM request
beside the macros. That was the one RTL change that the first full pass called for.
From the freeze on, an RTL change needs a reason from a report, a review or a failing
test, and the run record that makes it gives that reason.

Clock tree
==========

In the first pass the clk tree missed every budget at the slow corner: 0.954 ns of
skew, 2.840 ns of insertion delay and 0.822 ns of slew, with 684 ps at typical on 92
register clock pins against sign-off's 150 ps. The ratio branch sat beside the root
while the out branch was 2.4 mm away, and the branches were balanced by up to 11
buf_16 stages each.

Diagnosis
---------

A latency dump of every register at placement (the tree stage's own balance report)
showed three causes.

* The spread inside one branch was as large as the spread between branches. The
  ratio branch's register tree ran from 1.79 to 2.41 ns because the ratio unit was
  spread over the whole die (runs/floorplan.rst), so one tree reached from the west
  edge to the east edge.
* Balancing whole branches by their mean left each fine-grain gate's registers where
  they fell, up to 0.5 ns apart inside a branch.
* Every fine-grain gate drove a buf_8 beside it ahead of its own tree, a stage that
  only the gated registers paid, which set the latest subtree.

Long wires gave the slew misses: the trunk from the root to the street was one
1.2 mm net, and the nets from a branch buffer to its register and gate-group buffers
ran up to about 1,000 um.

Fixes
-----

The tree stage (flow/cts.tcl) now

* puts trunk repeaters in the spine's gaps over the middle of each macro column and
  at the street, so no trunk net is longer than about 800 um;
* lets each fine-grain gate drive its own tree's root buffer, with no buffer between;
* gives every register or gate-group buffer more than 300 um from its branch buffer a
  buf_16 halfway;
* balances each subtree (every fine-grain gate's tree and every register tree) to
  the latest subtree's mean at the slow corner, with buf_16 stages at its head;
* builds leaves from buf_8 and buf_16 only, in clusters of at most 40 um.

Running repair_clock_nets with a 250 um wire limit over the whole tree was tried
instead of the targeted repeaters: it took the worst slew at placement to 0.18 ns but
raised every branch by about 1 ns (subtree means 2.48 to 3.41 ns), so it was dropped.

The specification now settles that the via stack and landing metal at a trunk cell's
pin are pin access and not trunk wire, when they lie inside the outline of the cell
whose pin they reach or within 3 um of the pin; scripts/check_clock_tree.tcl judges
exactly that, and the 0.2 um Metal3 pieces at the root buffer that failed the first
pass lie inside the buffer's outline.

Results
-------

Own check (scripts/check_clock_tree.tcl, derates taken out) on the routed databases,
slow corner, func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass, after its ECO
     - Third pass, routed, before its ECO
     - Fourth pass, routed, before its ECO
     - Fourth pass, after its ECO rounds
     - Budget
   * - skew
     - 0.954 ns
     - 0.460 ns
     - 0.591 ns
     - 0.600 ns (fails on the limit)
     - 0.6 ns
   * - insertion delay
     - 2.840 ns
     - 2.400 ns
     - 2.499 ns
     - 2.514 ns
     - 2.7 ns
   * - worst slew on the tree
     - 0.822 ns, 96 pins over
     - 0.456 ns, 16 pins over
     - 0.337 ns
     - 0.350 ns (fails on the limit)
     - 0.35 ns
   * - trunk
     - 0.2 um Metal3 pieces at the root buffer
     - pass, 9 nets
     - pass, 9 nets
     - 0.2 um Metal3 pieces on three re-routed trunk nets
     - Metal4 and Metal5 at double width

The third pass's 16 pins over the slew limit are lane 2's request and E0 registers,
which the placer had put in channel N, 380 um from their gated tree's root. Lane
registers outside their channel are now moved into it after placement, and in the
fourth pass no register clock pin is over the target at slow before the ECO rounds.
At sign-off one register clock pin of the input gate has 159 ps at typical against
150 ps (runs/fourth_pass.rst).

The ECO rounds route trunk nets again wherever the router left them open, and those
re-routes are what put the fourth pass over its limits: short Metal3 pieces on three
trunk nets, and skew and slew that moved from 0.591 and 0.337 ns to 0.600 and
0.350 ns. Keeping the router off the trunk in the ECO rounds, or restoring the trunk's
original wires after them, is the next step.

The third pass is commit ea11774; the second pass's routed figures are not given,
because an open trunk net in its ECO round made every figure below it meaningless.

Fifth pass
----------

Every clock net with a load more than 400 um from its driver now carries the trunk's
double width and spacing (32 nets), and the routed tree met the targets that the plan
now sets below the budgets. The ECO rounds ripped up and routed again twelve to
fourteen of the double-width nets, which took back most of the gain
(runs/fifth_pass.rst):

.. list-table::
   :header-rows: 1

   * - Figure, slow, func
     - Fifth pass, routed, before its ECO
     - Fifth pass, after its ECO rounds
     - Target once routed
     - Budget
   * - skew
     - 0.490 ns
     - 0.584 ns
     - 0.50 ns
     - 0.6 ns
   * - insertion delay
     - 2.408 ns
     - 2.505 ns (2.758 ns with the derates)
     - 2.55 ns
     - 2.7 ns
   * - worst slew on the tree
     - 0.277 ns
     - 0.361 ns at u_cg_lane_s.u_cell/CLK (fails)
     - 0.30 ns
     - 0.35 ns
   * - register clock pins at typical (sign-off)
     - not run
     - 128.6 ps
     - 130 ps
     - 150 ps
   * - trunk
     - pass, 9 nets
     - 191.8 um of Metal2 and 40.3 um of Metal3 at 0.2 um on clk_trunk_street
     - Metal4 and Metal5
     - Metal4 and Metal5 at double width

The fifth pass is commit b6878ba. Holding the clock wires out of the ECO's router was
tried and stopped the router with DRT-0218; runs/fifth_pass.rst has the details.


In the sixth pass (flow at commit af406c3) the ECO rounds hold every routed clock net
out of their router and compare the clock wires at the end of each round, and the
trunk gets antenna diodes at its input pins before global routing. All 41 nets with
a non-default rule kept their routed wires, and the own check passed at every corner
and mode after the rounds: 0.538 ns of skew, 2.462 ns of insertion and 0.295 ns of
slew at slow, within 0.002 ns of the routed tree; clk_trunk_street kept 17.28 um of
Metal3 at its pins, 851.88 um of Metal4 and 416.58 um of Metal5. The hold left one
Metal2 spacing miss against a router patch that it did not carry, so that run is not a
release (runs/sixth_pass.rst).

In the seventh pass (release 1.1, flow at commit c814166) the rounds hold only the 41
nets with a non-default rule, and the leaf nets are routed by the router with their
patches. All 41 kept their wires (0 changed; 11 leaf nets re-routed in the first
round, none in the second), and the own check passed at every corner and mode after
the rounds: 0.537 ns of skew, 2.461 ns of insertion and 0.295 ns of slew at slow,
within 0.003 ns of the routed tree (0.540, 2.464 and 0.296 ns); clk_trunk_street
kept 17.28 um of Metal3 at its pins, 851.88 um of Metal4 and 416.58 um of Metal5.
Sign-off passed, routing and DRC included (runs/seventh_pass.rst).

Budget by level, fifth pass
---------------------------

The plan gave this budget per level for the latest branch, a lane, which is gated
twice, until the tree was rebuilt in the eighth pass. The measured column is the own check's stage listing for the latest register on the
final database of the fifth pass (u_lane2.e6_word[35], runs/fifth_pass.rst). Before
the ECO rounds the latest register was a ratio unit register at 2.408 ns; the rounds'
re-routes of the street trunk slowed lane S's root gate.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Budget
     - Measured
   * - port and root buffer
     - buf_16
     - 0.25 ns
     - 0.20 ns
   * - trunk to the street
     - two buf_16 repeaters, about 1.4 mm of double-width Metal5
     - 0.45 ns
     - 0.34 ns
   * - root gate and its first buffer
     - slgcp_1 and buf_16
     - 0.75 ns
     - 0.66 ns
   * - second level
     - register or gate-group buffer, with a repeater beyond 300 um
     - 0.40 ns
     - 0.19 ns
   * - balance stages
     - buf_16, about 0.10 ns each
     - what the latest subtree leaves
     - 0.38 ns (three)
   * - fine-grain gate
     - slgcp_1
     - 0.35 ns
     - 0.21 ns
   * - tree below
     - buf_16 levels from the tree builder, long nets at double width
     - 0.80 ns
     - 0.54 ns
   * - total, latest register
     -
     - 2.7 ns
     - 2.505 ns

Eighth pass: the tree rebuilt for power
---------------------------------------

Release 1.1's clock network took 31.5 of 78.4 mW at typical on the steady
accumulation, with 1,924 buf_16 in its trees. scripts/clock_power.tcl split that by
level on release 1.1's final database: 17.1 mW in 1,238 buf_16 leaf drivers,
6.4 mW in 284 buf_16 levels of the tree builder, 5.1 mW in 267 buf_16 balance
stages and 1.5 mW in 763 dummy loads. Internal power was 22.0 mW of the 31.3 mW on
clk. The clock pins themselves take 2.8 mW.

The tree stage now builds its own 8-ary trees (the plan, Clock structure): buf_4
leaves, buf_8 or buf_16 above them by load, no dummy loads, and buf_2 balance chains
ahead of the subtrees. Trials at the tree stage on release 1.1's placement, judged
on the own clock-tree check's placement estimates:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew
     - Insertion
     - Clock group of the power report
   * - release 1.1's tree
     - tree builder, buf_16 leaves
     - 0.751 ns
     - 2.883 ns
     - 33.7 mW
   * - t1
     - tree builder with buf_4 leaves, buf_8 levels, no dummy loads
     - 0.689 ns
     - 2.854 ns
     - 14.6 mW
   * - t4
     - own 8-ary trees sized by load
     - 0.676 ns
     - 2.924 ns
     - 10.6 mW
   * - t7
     - review fixes (SRAM subtrees, apb_pclk split and trunk rule, top buffers
       sized, two-pass balance) and buf_8 or larger above the leaves
     - 0.493 ns
     - 2.845 ns
     - 10.6 mW

The power report's clock group here takes every clock net at full rate, so it
overstates a gated tree, and the estimates read more skew and insertion than the
routed tree. Trial t1 kept the tree builder's binary levels (977 buf_8), which is what
the own trees replace. Trial t4 showed the apb_pclk balance fault and the fixed-size
top buffers that the review then found (doc/design_review.rst, C2 and C4), and the
SRAM clock rule (C1) made the lane trees three levels deep.

In the whole run of the eighth pass (runs/eighth_pass.rst) the routed tree, on the
flow's extraction, read 0.343 ns of skew, 2.433 ns of insertion and 0.189 ns of slew
at slow, every A_CLK at least 0.169 ns ahead of its capture registers, against
0.540, 2.464 and 0.296 ns for release 1.1's routed tree. After both ECO rounds, on
sign-off's extraction: 0.341 ns of skew, 2.433 ns of insertion, 0.190 ns of slew and a lead of 0.171 ns for every A_CLK, within 0.002 ns of the routed tree. The clock network took 9.671 mW at typical on
the steady accumulation, against 31.477 mW.

The routed tree first failed the trunk rule: the router had left 16.8 um of Metal3
on clk_trunk between clk_front_buf/A and a via stack, where release 1.1 had climbed
at the pin. The ECO rounds now move such a stack onto the pin (flow/trunk_access.tcl).
Two double-width gate-group nets whose far loads are now a buf_2 chain stage broke
the antenna rule, which the rounds cannot repair on held nets, so the detailed-route
stage now repairs antennas before any wire is held.

Ninth pass
----------

The ninth pass (runs/ninth_pass.rst) keeps the tree in a smaller outline. There the
tree stage put two registers of the ratio unit in channel S, ratio_index[0] and [8],
in one leaf with six in channel N, and the leaf's net crossed the macro rows. Its
first sign-off run failed on those two clock pins (376.4 ps at typical against
150 ps), and the own check on them (0.452 ns of slew, 0.788 ns of skew and 2.773 ns
of insertion at slow). The ECO rounds now give register clock pins over 0.35 ns at
slow a buf_4 of their own from the leaf driver's parent, and a tree buffer input over
that limit a buf_16 driver. After that, on sign-off's extraction at slow, the tree
read 0.494 ns of skew, 2.479 ns of insertion (2.730 ns with the derates) and 0.344 ns
of slew at clk_ratio_regs_l0_155_buf/A, every A_CLK at least 0.157 ns ahead of its
capture registers. The leaf grouping by place does not see the macro rows yet.

Tenth and eleventh passes
-------------------------

The tenth pass (runs/tenth_pass.rst) grew the stream FIFOs, and its tree stage again
put registers of channel N and channel S on one leaf. Its first sign-off run failed on
their clock pins (232.42 ps at typical), and its ECO rounds moved the leaf's driver
into channel N and fed the two channel-S registers through a buf_4 from there. The
own check on sign-off's extraction then read 0.891 ns of skew and 2.802 ns of
insertion at slow, both at u_ratio_unit.stage9_lead[0].

The eleventh pass (runs/eleventh_pass.rst) groups leaves, levels and SRAM subtrees
within five zones divided by the macro rows, with a head in each zone for a tree
that spans more than one. The tree has 855 leaf drivers against the tenth pass's 757
and 420 balance stages against 346. On the routed database the balance chains ahead
of the stream FIFOs' subtrees came out late (0.609 ns of skew and 2.533 ns of
insertion on the final stage's extraction), and the ECO rounds took ten stages off
nine chains. On the sign-off run of the build of record (flow at 01c9122) the tree
read 0.442 ns of skew and 2.367 ns of insertion at slow (2.621 ns with the derates),
0.196 ns of slew, every A_CLK at least 0.157 ns ahead of its capture registers, and
0.152 ns and 0.987 ns at fast; the build at 4580f55 read 0.434 ns and 2.360 ns. The
clock network took 10.229 mW at typical on the steady accumulation, 1,520 cells on
clk. The trunk move there takes seven Metal3 runs to Metal5 and leaves three, and the
own check counts 30 trunk pieces off Metal4 and Metal5, as on release 1.2.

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

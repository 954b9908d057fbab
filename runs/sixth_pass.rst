Sixth pass: clock nets kept through the ECO rounds, no release
==============================================================

``make signoff NUM_CORES=12 FIRST_CORE=0`` on a clean clone under the same parent
folder as the locked limits, with its build folder a link to an empty folder under
/var/cache. The stages up to the final stage were started first, from commit 10ddc86
(release 1.0), while the ECO's changes were written. The ECO rounds and the trunk's
antenna diodes then needed five fixes, each found in the run itself. Each time make
was started again in the same build folder from the new commit, and the content
stamps redid only the stages whose inputs had changed, so the finished build is what
commit af406c3 builds from an empty folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Stages that make ran
   * - 10ddc86
     - first start, empty build folder, ``make build/rainy_avg/final.odb``
     - platform copy, synth to final (28 minutes; the final stage's figures equal the
       fifth pass's)
   * - cf3cc6d
     - ECO: routed clock nets held out of the detailed router, comparison at the end
       of each round, routed data nets judged 10% under the slew limit
     - eco (finished), eco2 (stopped): see Attempt 1
   * - 27f68b8
     - diodes at the trunk's input pins before global routing; no net with a
       non-default rule may change in a round
     - grt, drt, final, eco (stopped by its comparison): see Attempt 2
   * - 3bd7cd8
     - nets with a non-default rule also held during the ECO's antenna repair
     - eco (finished), eco2 (stopped): see Attempt 3
   * - d18a0a0
     - trunk diodes at buffer inputs only
     - grt, drt, final, eco (stopped): see Attempt 4
   * - 0d635d0, 7e8e6eb
     - every trunk diode fixed against its pin's cell
     - grt, drt (refused the route): see Attempt 5
   * - af406c3
     - root gates' diodes fixed against the gate, buffers' diodes legalized
     - grt, drt, final, eco, eco2, GDS, sign-off with ``--record``, own checks

Sign-off ran from af406c3, with only the fifth pass's own-check row (clock_tree) in
signoff/pending::

    SIGNOFF FAIL rainy_avg (not signed off): 27 passed; failed: routing, drc; not
    applicable: frozen, rebuilt, levels, faults, record

    FAIL  routing      5 of 6 items passed, 491 s
            fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt:
            clknet_3_1__leaf__084037_ and net9779 at 1343.040 552.905 um,
            clknet_3_1__leaf__084037_ and net9779 at 1343.040 552.928 um
    FAIL  drc          3 of 4 items passed, 2144 s
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
            at (1343.04, 552.93) in rainy_avg, (1343.14, 552.90) in rainy_avg

Lock compared the locked limits and passed. Record wrote its 18 figures to
runs/signoff.csv. ``make own-checks`` then passed every own check, the clock-tree
check included (Own checks, below), and ``make signoff`` ended with exit 1 for the
sign-off verdict. There is no release 1.1: release 1.0 (runs/fifth_pass.rst) stays
the release. Both misses are one spot, caused by the hold (Sign-off's two markers,
below).

Against the fifth pass (runs/fifth_pass.rst) the RTL, constraints, floorplan,
placement and tree stage are unchanged. The global-route stage adds 14 antenna diodes
at the trunk's input pins, and the ECO rounds hold the clock nets.

Where the router's markers sit (item 1)
---------------------------------------

scripts/route_markers.tcl runs detailed_route once on an untouched routed database,
with ``-drc_report_iter_step 1`` so that the markers of its first iteration are
written, and looks up for each marker the wire shapes that its nets had before the
route: whether one of them on the marker's layer runs in the layer's non-preferred
direction over the marker. It ran on the fifth pass's final database (release 1.0)
on 3 threads. The fourth pass's row comes from an earlier probe with the same method
in two scripts that are not committed (router run, then the sort in a second
session).

.. list-table::
   :header-rows: 1

   * - Database
     - Markers (first iteration)
     - On a non-preferred-direction segment of the same net
     - Other
   * - fourth pass, final stage
     - 22 Metal Spacing
     - 20, all on nets with the trunk rule
     - 2, between the trunk's Metal4 via stack at clk_trunk_east and a signal net
   * - fifth pass (release 1.0), final stage
     - 63 Metal Spacing, 51 on Metal5 and 12 on Metal4
     - 63: 44 on 12 nets with the long-net rule, 19 on 4 trunk nets
     - 0

::

    route_markers: 16 nets changed their shapes: clknet_7_90__leaf_clk_ratio_regs ... clk_trunk
    route_markers: 63 markers in the first iteration
    route_markers: 34 x Metal Spacing | Metal5 | non_preferred | clock_long
    route_markers: 10 x Metal Spacing | Metal4 | non_preferred | clock_long
    route_markers: 2 x Metal Spacing | Metal4 | non_preferred | clock_trunk
    route_markers: 17 x Metal Spacing | Metal5 | non_preferred | clock_trunk

The script's first version sorted the markers against the shapes after the route,
which the router had already changed, and found 2 of 63 on such segments; it was
corrected to use the shapes from before the route, as above.

On the fifth pass's database the 63 markers fall on 16 clock nets, and these are
exactly the 16 nets whose shapes the router changed; no other net's shapes
changed. Each marker lies on a segment of its own net in the layer's non-preferred
direction. On clk_trunk_west, for example, the trunk runs on Metal5 at y = 844.2 um
and at y = 843.78 um, and joins the two by a 0.4 um wide, 0.82 um long vertical
Metal5 segment where a tap drops; the two runs lie 0.02 um apart, and the marker is
a 0.40 x 0.22 um box across that jog, from one run into the other. This fits the
upstream report that the wire encoder writes a non-default net's segments in the
non-preferred direction at the default width: read back that way, the jog leaves a
notch that breaks the net's own spacing. That reading was not checked in the
router's code.

So the jogs are the trigger. A trunk that turns only by via stacks would avoid them,
but the installed detailed router has no option that keeps a net off the
non-preferred direction, and the long nets (44 of the 63 markers) are routed by it
too. Laying the trunk by script was not tried. The fix kept is the hold below, which
covers every clock net whatever its shape.

Clock nets held through the ECO router (item 1)
-----------------------------------------------

flow/clock_wires.tcl holds the routed clock nets during each detailed_route of a
round: while the router runs, each is a special net whose special wires are its own
shapes (each box cut back by half its width at both ends, since the router grows it by
that much), with its pins disconnected and its guides set aside; afterwards it gets
its pins, guides, dont_touch and original wire back. pin_access runs after every
hold and release, because a second detailed_route in one session keeps the database
view of its first run. A leaf net (default rule) that has no wire, is open, or runs
over a pin of a new or moved cell is left to the router with the changed nets, since
the router cannot reach a pin under a held wire. A net with a non-default rule is
held in every case. Routing open clock nets again, the fifth pass's loop, is gone.
The held shapes come from the wire's path iterator, which leaves out the router's
patches (its RECT records), so these are not held (Sign-off's two markers, below).

Attempt 1 (cf3cc6d). Every held net kept its wires through the main route, and the
first antenna round then gave clk_trunk_street a diode. The route stage had left it
over the antenna rule at clk_trunk_east_buf/A (cumulative Metal4 ratio 431.88
against 200, with ten signal nets), and the repair destroyed its wire. The router laid
it again from new guides with 2,636.8 um of Metal5 (440.6 before), east to the
outline and back, the same detour as in the fifth pass. Fast hold then came out at
-0.153 ns extracted against the round's own +0.050 ns. The comparison passed it,
because it counted the street among the nets left to the router. The run was stopped
in eco2, and two changes followed:

- The global-route stage now puts a diode beside every input pin of the nets with
  the trunk's rule before routing (14 diodes). The route stage's antenna report then
  lists ten signal nets and no clock net.
- A net with a non-default rule may not change in a round for any reason.

Attempt 2 (27f68b8). The trunk kept its wires, and the comparison stopped the first
round::

    clock wires: clknet_7_79__leaf_clk_ratio_regs (clock_long) before Metal2 332.4 Metal3 348.0
      Metal4 203.8 after Metal2 331.4 Metal3 348.0 Metal4 203.8
    clock wires: 1947 clock nets routed at the start, 24 left to the router (9 of them
      changed: ...), 1 others changed, 0 without wires, 0 open, 0 narrower than their rule
    clock wires: changed clknet_7_79__leaf_clk_ratio_regs
    Error: eco.tcl, 282 clock wires: 1 changed, 0 without wires, 0 open, 0 narrow
      (see build/rainy_avg/reports/eco_clock_wires.rpt)
    make: *** [Makefile:119: build/rainy_avg/eco.odb] Error 1

The antenna repair had destroyed the wire of clknet_7_79__leaf_clk_ratio_regs, a
long net that is not in the route stage's antenna report, and the router had laid
it again. (Which nets the round's first antenna check listed was not kept: each check
writes over the report.) Nets with a
non-default rule are now held as special nets during the antenna repair too, without
pin_access, since the next route holds again and reruns it.

Attempt 3 (3bd7cd8). The first round kept every clock net: the comparison found 0
changed, 0 open and 0 narrow, with 23 leaf nets left to the router (9 of them
changed). But the own clock-tree check on the routed tree, run while the second
round was on its way, failed on the trunk rule: with a diode beside every input on
the trunk nets, the route stage had laid 0.2 um Metal3 on clk_trunk_street at
(1443.3, 1267.9), 3.8 um from lane N's root gate and outside the cells, where the
rule allows lower metal only within 3 um of a pin or inside a pin's cell. The diodes
beside the two root gates of the street had been legalized a row away and 4 um past
the gates' ends. The routed tree's other figures passed (skew 0.516 ns, slew
0.280 ns, insertion 2.441 ns at slow). The run was stopped in eco2, and the diodes
now go only beside buffer inputs on the trunk nets (10 diodes), since the one trunk
pin over the antenna rule in these routes was a buffer input.

Attempt 4 (d18a0a0). With diodes at the ten buffer inputs only, the route stage
left lane N's root gate over the antenna rule with the same cumulative Metal4 ratio,
431.88 (drt_antenna.rpt: u_cg_lane_n.u_cell/CLK on clk_trunk_street). Held during
the antenna repair, the street would have kept that violation to sign-off, so the
run was stopped in eco.

Attempt 5 (0d635d0, with 7e8e6eb for odb's name of a fixed placement). Every one of
the 14 diodes fixed against its pin's cell, with the legalizer moving the neighbours,
left 2 gcells over capacity by one track in global routing, and the route stage
refuses a congested route. Six trials of the global route alone on the tree stage's
database (5, 7 and 12 threads; 100 congestion iterations for 50; other cells locked;
no reserve on Metal4 and Metal5; the diodes at the abutting spots but legalized)
left 2 or 3 such gcells, around (1353.6, 612.0) and (626.4, 633.6) um, far from any
diode.

Attempt 6 (af406c3) is the run of record. The four root gates' diodes are fixed
against their gates, and the ten buffers' diodes are placed at their pins and
legalized with every other cell locked, as in attempts 2 and 3; the legalizer moved
two neighbours. A trial of its global route at 12 threads left no congested gcell,
and so did the run.

In the run of record the two rounds held the clock nets as follows (flow logs,
build/rainy_avg/logs/eco.log and eco2.log, long net lists cut)::

    clock wires: 1947 routed clock nets recorded in build/rainy_avg/reports/eco_clock_wires_start.txt
    clock wires: 1923 clock nets held, 0 open ones, 4 without wires and 20 over new pins
      left to the router: clknet_leaf_256_clk_ratio_regs ...
    clock wires: 1923 clock nets released
    eco: antenna round 1, 14 nets
    clock wires: 41 clock nets held, 0 open ones, 0 without wires and 0 over new pins ...
    clock wires: 41 clock nets released
    clock wires: 1915 clock nets held, 0 open ones, 8 without wires and 24 over new pins ...
    clock wires: 1915 clock nets released
    eco: antenna round 2, 2 nets
    ...
    eco: antenna round 3, 0 nets
    clock wires: 1947 clock nets routed at the start, 32 left to the router (11 of them
      changed: clknet_3_0__leaf__084067_ ...), 0 others changed, 0 without wires, 0 open,
      0 narrower than their rule

    clock wires: 1947 routed clock nets recorded in build/rainy_avg/reports/eco2_clock_wires_start.txt
    clock wires: 1947 clock nets held, 0 open ones, 0 without wires and 0 over new pins
      left to the router:
    clock wires: 1947 clock nets released
    eco2: antenna round 1, 0 nets
    clock wires: 1947 clock nets routed at the start, 0 left to the router (0 of them
      changed: ), 0 others changed, 0 without wires, 0 open, 0 narrower than their rule

All 41 nets with a non-default rule (9 trunk, 32 long) kept their wires through both
rounds. The nets left to the router are leaf nets with the default rule: those whose
wire the round destroyed because a pin on them changed or the antenna repair took
it, and those over a pin of a new or moved cell. The first round rerouted 11 of
them; the second round left none to the router.

The comparison (item 2)
-----------------------

At the start of each round the stage records every routed clock net's wires (layer,
width and box of each wire, name and place of each via) in
build/rainy_avg/reports/ROUND_clock_wires_start.txt. After the last route it compares
every clock net with that record and stops the stage if a net changed (a net with the
default rule that the round left to the router may change), if a clock net lost its
wire, if a clock net is open, or if a wire is narrower than its rule on its layer. It
prints each rule net's length on each layer before and after, and writes all of it
to ROUND_clock_wires.rpt.

``make compare-clock-wires`` makes the same comparison between two saved databases,
with no net counted as left to the router. On the fifth pass's build (release 1.0),
whose first round routed clock nets again, it fails::

    $ make compare-clock-wires CLOCK_WIRES_BEFORE=final CLOCK_WIRES_AFTER=eco
    clock wires: clk_trunk_street (clock_trunk) before Metal3 3.3 Metal4 851.9 Metal5 440.6
      after Metal2 4.2 Metal3 14.9 Metal4 891.5 Metal5 2620.3
    clock wires: 1947 clock nets routed at the start, 0 left to the router (0 of them
      changed: ), 18 others changed, 0 without wires, 0 open, 0 narrower than their rule
    clock wires: changed clknet_leaf_39__084032_
    ... (18 nets, clk_trunk_street, clk_trunk_west and clk_trunk among them)
    Error: compare_clock_wires.tcl, 28 clock wires: 18 changed, 0 without wires, 0 open,
      0 narrow (see build/rainy_avg/reports/eco_vs_final_clock_wires.rpt)

and on final against itself it passes (0 changed). Attempt 2 above is the stage's own
comparison failing in a round.

In the run of record both rounds' comparisons passed (the lines above).

The tree after the rounds (item 3)
----------------------------------

The own clock-tree check at slow in func, on the routed tree (final stage, the flow's
extraction) and after both rounds (sign-off's extraction), against release 1.0:

.. list-table::
   :header-rows: 1

   * - Stage
     - Skew
     - Insertion
     - Worst tree slew
     - Trunk rule
   * - release 1.0, routed
     - 0.490 ns
     - 2.408 ns
     - 0.277 ns
     - pass
   * - release 1.0, after the rounds
     - 0.584 ns
     - 2.505 ns
     - 0.361 ns (fails)
     - fails
   * - sixth pass, routed
     - 0.540 ns
     - 2.464 ns
     - 0.296 ns
     - pass
   * - sixth pass, after the rounds
     - 0.538 ns
     - 2.462 ns
     - 0.295 ns
     - pass
   * - budget
     - 0.6 ns
     - 2.7 ns
     - 0.35 ns
     -

After the rounds the tree is within 0.002 ns of the routed tree on all three, and
the check passes at every corner and in both modes (fast: 0.320 ns skew, 0.244 ns
slew, 1.179 ns insertion; with the SDC's derates 2.711 ns at slow and 1.291 ns at
fast). The routed tree itself came out 0.050 ns of skew and 0.019 ns of slew worse
than release 1.0's, against the plan's routed targets of 0.50 ns skew (missed by
0.040 ns), 0.30 ns slew and 2.55 ns insertion (met); the latest register is the same
ratio unit register (stage3_lead[4]) and the earliest moved from an SRAM clock pin to
an input-gate register. The diodes and the re-placed neighbours changed the route;
which of the tree's nets moved was not traced. At typical, sign-off's worst register
clock pin is 131.1 ps (limit 150, release 1.0 128.6 ps).

clk_trunk_street by layer (scripts/report_clock_layers.tcl; the other eight trunk
nets are in the same report, unchanged by the rounds):

.. list-table::
   :header-rows: 1

   * - Database
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - release 1.0, routed (final; the round's comparison)
     - 0
     - 3.3 um
     - 851.9 um
     - 440.6 um
   * - release 1.0, after the rounds (eco2; runs/integration/clock_layers.txt)
     - 191.82 um
     - 40.32 um
     - 698.52 um
     - 1858.44 um
   * - sixth pass, routed (final)
     - 0
     - 17.28 um
     - 851.88 um
     - 416.58 um
   * - sixth pass, after the rounds (eco2)
     - 0
     - 17.28 um
     - 851.88 um
     - 416.58 um

The 17.28 um of Metal3 on the sixth pass's street lie within 3 um of its pins or
inside their cells (the diodes' hookups among them), which the trunk rule allows.

Hold that does not depend on re-routes (item 4)
-----------------------------------------------

Each round's own view (after its repair, with changed nets estimated from placement)
against its extracted result after routing, from the flow's summaries
(build/rainy_avg/reports/ROUND_view_summary.rpt and ROUND_summary.rpt), slow setup
and fast hold in func:

.. list-table::
   :header-rows: 1

   * - Round
     - Fifth pass: view, extracted
     - Sixth pass: view, extracted
     - Sixth pass: drift
   * - start (routed, final stage)
     - +0.451 ns, +0.016 ns
     - +0.476 ns, +0.014 ns
     - -
   * - first round
     - view +0.219, +0.050; extracted +0.272, -0.223; 122 cells added
     - view +0.148, +0.050; extracted +0.170, +0.049; 139 cells added
     - setup +0.022 ns, hold -0.001 ns
   * - second round
     - view +0.272, +0.050; extracted +0.281, +0.049; 148 cells added
     - view +0.170, +0.050; extracted +0.170, +0.046; 4 cells added
     - setup 0.000 ns, hold -0.004 ns

With the clock nets held, each round's extracted result is within 0.022 ns of setup
and 0.004 ns of hold of its own view, inside the drift measured on data paths
(0.06 ns and 0.03 ns). In the fifth pass the first round parted by 0.273 ns of hold,
from its clock re-routes. The first round of attempt 1 in this pass, where the antenna
repair re-laid clk_trunk_street, parted by 0.203 ns (+0.050 ns view, -0.153 ns
extracted). Shift mode after the second round: setup +2.767 ns, hold +0.129 ns slow
and +0.046 ns fast.

Data slew with margin (item 5)
------------------------------

Each round now buffers, after repair_design, every routed signal net over 90% of the
0.75 ns data slew limit (0.675 ns) with a buf_8 beside its driver for its far loads,
where before it took only nets over the limit. The pin at 0.720 ns in release 1.0
(_163672_/A1, the far end of lane1_rdata[62], a scan flop's output with 0.21 pF of
routed wire to a mux 480 um away) had passed repair_design's own 10% margin, which
judges a net by its Steiner tree. The first round buffered 9 nets this way and the
second none, and the flow's report of data pins over 0.675 ns after each round is
empty (build/rainy_avg/reports/ROUND_slew_margin.rpt).

Sign-off's worst data pin at slow is _157891_/B at 0.673 ns against 0.75 ns, in both
modes, so no data pin ends above 0.70 ns. Capacitance, fanout and the antenna check
pass at sign-off (electrical 19 of 19, antenna 1 of 1).

Figures
-------

From sign-off's report of each run (runs/signoff.csv holds the recorded ones):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass (release 1.0)
     - Sixth pass
     - Limit
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed; routing and drc failed
     - PASS
   * - setup, func, slow
     - +0.281 ns
     - +0.170 ns
     - 0
   * - hold, all corners and both modes
     - +0.049 ns (fast)
     - +0.046 ns (fast, func and shift)
     - 0
   * - setup, shift, slow
     - +2.847 ns
     - +2.767 ns
     - 0
   * - worst data slew, slow
     - 0.720 ns
     - 0.673 ns
     - 0.75 ns (0.70 ns asked)
   * - clock-pin slew at typical (clock_slew_ps)
     - 128.6 ps
     - 131.1 ps
     - 150 ps
   * - sign-off clock skew (clock_skew_ns)
     - 0.595 ns
     - 0.548 ns
     - -
   * - sign-off port skew
     - 0.311 ns
     - 0.284 ns
     - 3% of the period or 0.5 ns
   * - routing and DRC markers
     - 0 and 0 (extra rules included)
     - 2 and 2, one spot (extra rules included)
     - 0
   * - utilization
     - 52.2%
     - 52.1%
     - about 52%
   * - standard-cell area
     - 980,798 um2
     - 978,731 um2
     - -
   * - die area
     - 4.273 mm2
     - 4.273 mm2
     - 4.15 to 4.35 mm2
   * - logic cells
     - 44,999
     - 44,999
     - 90,000
   * - IR drop, worst rail
     - 0.24% (2.90 mV)
     - 0.24% (2.89 mV)
     - 2%
   * - power on the steady accumulation, typical
     - 78.5 mW, 31.5 mW clock
     - 78.4 mW, 31.5 mW clock
     - -
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30 (90%), 16 of 20 (80%)
     - 26, 14
   * - coverage, lines and branches
     - 99.76%, 99.52%
     - 99.76%, 99.52%
     - 90%
   * - rx_msps
     - 57.504
     - 57.504
     - 57.5

Setup fell by 0.111 ns. The rounds' hold repair and the extra buffers on routed nets
cost some of it, and the route changed with the diodes; which paths moved was not
traced. The worst setup path is still in the ratio unit, with 0.170 ns to spare.

Own checks
----------

``make own-checks`` ran after sign-off on eco2.odb, eco2.v and eco2.gds with
sign-off's parasitics and printed ``own checks passed``: floorplan (52.1%
utilization, street and pins as planned), clock tree (every line PASS at slow and
fast in func and shift, above), idle over workload power (9.4%: 6.802 over
72.18 mW at typical, func), current density (worst 64% of the long-life limit, VDD
Metal1), no shape on TopMetal2, derates in both modes, scan shift through all nine
chains (5,881 flops) and the four-state runs on RTL and netlist.

The clock_tree row therefore leaves signoff/pending. The routing and DRC misses
take its place there.

Sign-off's two markers
----------------------

Both checks flag one spot. The leaf clock net clknet_3_1__leaf__084037_ climbs from
its buffer's output by a Via1 and Via2 stack at (1343.04, 553.56) um, and the router
had added a Metal2 patch below that stack, 0.2 x 0.57 um from y = 552.99 um (``NEW
Metal2 ( 1343040 553560 ) RECT ( -100 -570 100 0 )`` in the net's DEF). net9779, a
scan-enable fanout net, runs a Metal2 jog and a Via2 at
y = 552.62 to 552.865 um right below it, 0.125 um from the patch where M2.b asks
for 0.21 um.

The hold builds each held net's special boxes from the path iterator of its wire
(dbWirePathItr), which returns the wire's segments and vias but not the router's
patches (the RECT records of the wire). So while the router ran, that patch did not
exist for it, and the round's own comparison, which uses the same shapes, could not
see the conflict either. The router's own final check reported 0 violations.

The fix is to hold the patches too. The Tcl binding of the wire decoder in the
installed OpenROAD does not return a RECT record's box (dbWireDecoder getRect takes
reference arguments that Tcl cannot pass; tried), so the patches would have to come
from the Python binding or from the net's DEF. A second way is to hold only the 41
nets with a non-default rule and leave the leaf nets to the router as ordinary nets.
A trial of that second way ran after sign-off (Trial, below). Neither is in the flow
of record, and no whole run has tried them.

Trial: only the rule nets held
------------------------------

A copy of this build's stages up to the final stage (from the run of record's build
folder, made at 12 threads) ran both ECO rounds at 8 threads with flow/eco.tcl
changed at its two routes: each holds only the 41 nets with a non-default rule
(``hold_clock_wires 1``), counts every leaf clock net as left to the router, and
reruns pin_access. Every other file was as in commit 3b61654. The leaf nets are
then ordinary routed nets to the router, patches included. Results:

- First round: the 41 rule nets unchanged, 11 leaf nets changed (the comparison
  counts the leaf nets once for each route, hence its "3812 left to the router"),
  0 open, 0 narrow; setup +0.170 ns, hold +0.049 ns at fast, extracted.
- Second round: 0 clock nets changed; setup +0.170 ns, hold +0.130 ns at slow and
  +0.046 ns at fast, extracted.
- ``signoff run --only routing`` on the result, with its own output folder:
  ``PASS  routing      6 of 6 items passed, 164 s``.

- A whole ``signoff run`` on the trial's GDS and database afterwards, with its own
  output folder (not ``--record``)::

      PASS  routing      6 of 6 items passed, 350 s
      PASS  drc          3 of 3 items passed, 2233 s
      FAIL  record       19 of 20 items passed, 0 s
              fail excepted_endpoints: 12352, recorded as 12350 (within 0.02)
      SIGNOFF FAIL rainy_avg (not signed off): 28 passed; failed: record; not
      applicable: lock, frozen, rebuilt, levels, faults

  Record compared the trial with the runs/signoff.csv of its checkout, which was
  still release 1.0's; lock was not applicable where the copy lay. Setup +0.170 ns,
  hold +0.046 ns, power 78.4 mW.

The own checks were not run on the trial, and it is not a whole run from an empty
folder (its stages up to the final stage are copies, made at 12 threads, and its ECO
rounds ran at 8), so it stands only as the next step's evidence: a whole run with the
rule nets alone held, or with the patches held as well.

Where each item stands
----------------------

1. Clock nets held through the ECO router: done in the flow. The router's markers
   on an untouched routed database all sit on non-preferred-direction jogs of the
   trunk and long nets, so the jogs are the trigger; a trunk without such jogs was
   not tried, and the hold, which covers every clock net, is kept. In the run of
   record all 41 trunk and long nets kept their wires through both rounds. The hold
   does not carry the router's patches, which left the one sign-off miss.
2. The comparison: done. Each round compares every clock net and stops on a change
   to a held net or a rule net, an open net, a lost wire or a narrow wire; it failed
   in attempt 2 of this run, and ``make compare-clock-wires`` fails on release 1.0's
   first round (18 nets changed).
3. The tree after the rounds: done. The own check passes at every corner and mode,
   within 0.002 ns of the routed tree at slow; clk_trunk_street is on its planned
   route (17.28 um Metal3 at pins, 851.88 um Metal4, 416.58 um Metal5, before and
   after).
4. Hold that does not depend on re-routes: done. Each round's view and extracted
   result agree within 0.022 ns of setup and 0.004 ns of hold.
5. Data slew with margin: done. Worst data pin 0.673 ns at sign-off; capacitance,
   fanout and antennas met.
6. Whole run and release 1.1: not done. The whole run from an empty build folder
   ended in SIGNOFF FAIL on routing and DRC (one spot), with every own check passing,
   so no release run was made, the hand-off views, runs/integration and
   runs/layout.png stay those of release 1.0, and the README gives the sixth pass's
   figures beside release 1.0's. Six attempts went into this one build folder: three
   on keeping the clock nets (the hold, then the antenna repair destroying a trunk
   and then a long net) and three on the trunk's diodes (a root gate's diode too
   far, a root gate without one, and congestion from moved neighbours).

The comment in flow/grt.tcl says that fixing every diode left 2 or 3 congested gcells
in three trials; five trials fixed every diode, and a sixth tried legalizing them from
the abutting spots. The comment was left as it is, since the file is an input of the
run of record's stages.

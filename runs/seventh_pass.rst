Seventh pass: the rule nets held alone, release 1.1
===================================================

``make signoff NUM_CORES=12 FIRST_CORE=0`` on a clean clone under the same parent
folder as the locked limits, with its build folder a link to an empty folder under
/var/cache, started at 17:38 from commit c814166. Against the sixth pass
(runs/sixth_pass.rst, flow at commit af406c3) only the ECO rounds' clock-wire hold and
comparison changed (flow/clock_wires.tcl, flow/eco.tcl), and a comment in
flow/grt.tcl now counts five trials with every trunk diode fixed, not three. The RTL, constraints, floorplan, placement, tree stage and the trunk's
global-route diodes are those of af406c3. The build folder saw two starts:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Stages that make ran
   * - c814166
     - first start, empty build folder
     - platform copy, synth to final (34 minutes), eco (29 minutes), eco2 (12
       minutes), GDS, sign-off with ``--record`` (47 minutes), own checks (6 minutes)
   * - 661254b
     - signoff/pending emptied (the sixth pass's routing and DRC rows); between the
       two, commits e79ed13 and 4ecdb83 added scripts/setup_paths.tcl and its
       make target, which no stage reads
     - sign-off with ``--record`` (38 minutes, 2,248 s of them DRC), own checks (6
       minutes); no flow stage (``make -n signoff`` listed none)

The first start's sign-off found nothing under the two rows that signoff/pending still
held from the sixth pass, and so failed on them, as it must::

    FAIL  routing      6 of 7 items passed, 472 s
            fail pending/*: nothing fails under the pending row rainy_avg:routing: remove the row
    FAIL  drc          3 of 4 items passed, 2560 s
            fail pending/*: nothing fails under the pending row rainy_avg:drc: remove the row
    SIGNOFF FAIL rainy_avg (not signed off): 27 passed; failed: routing, drc; not
    applicable: frozen, rebuilt, levels, faults, record

Its routing check had 0 violations, 0 shorts and 0 open nets of 58,899, and its DRC
0 markers over 862 rules (the extra rules included). The rows were taken out, and
make ran again in the same build folder from 661254b, which redid only sign-off and
the own checks. That is the run of record, whose DRC includes the kit's extra
rules::

    PASS  routing      6 of 6 items passed, 488 s
    PASS  drc          3 of 3 items passed, 2248 s
    SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults,
    record

Lock compared the locked limits and passed. Record wrote its 18 figures to
runs/signoff.csv (commit 5383d8e). ``make own-checks`` then printed ``own checks
passed`` (Own checks, below). The first start's runs/signoff.csv equals the second's,
figure for figure, and its own checks printed the same lines but for run times.

Release run
-----------

``signoff run signoff/rainy_avg.toml --release -j 12 --out build/signoff_release``
on the same build, from a checkout of commit 5383d8e (661254b with runs/signoff.csv
from the whole run added), with its own output folder::

    PASS  routing      6 of 6 items passed, 436 s
    PASS  drc          3 of 3 items passed, 779 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock compared the locked limits and passed, and record compared all 20 items with
runs/signoff.csv and passed. Its DRC ran 590 rules; the whole run's, with the extra
rules, ran 862, with 0 markers in both. That run is release 1.1.

The rule nets held alone (item 1)
---------------------------------

flow/clock_wires.tcl now holds only the clock nets with a non-default rule, the 9
trunk nets and the 32 long nets at double width, during each detailed_route and each
antenna repair of both rounds, as the sixth pass's trial did. The leaf nets with the
default rule are ordinary routed nets to the router, with their patches, and a round
may re-route them. This is the simpler of the two ways that the sixth pass named
(the other holds the patches as well, which the Tcl binding cannot read); it passed
routing and DRC here, so the patches of the held nets were not needed. The held
rule nets' own patches are left out as before, and none of them met another net in
this run.

From the flow logs (build/rainy_avg/logs/eco.log and eco2.log, the lists of trunk
and long nets cut)::

    clock wires: 1947 routed clock nets recorded in build/rainy_avg/reports/eco_clock_wires_start.txt
    eco: 238 nets changed, 128 old wires destroyed
    clock wires: 41 clock nets with a non-default rule held, 0 without wire or open left to the router:
    clock wires: 41 clock nets released
    eco: antenna round 1, 14 nets
    ... (the same two lines around the antenna repair and the route of each round)
    eco: antenna round 2, 1 nets
    eco: antenna round 3, 0 nets
    clock wires: 1947 clock nets routed at the start, 41 of them with a non-default rule;
      0 nets with a non-default rule changed, 11 leaf nets with the default rule changed,
      0 without wires, 0 open, 0 narrower than their rule
    clock wires: leaf_changed clknet_3_0__leaf__084067_
    ... (11 nets)

    clock wires: 1947 routed clock nets recorded in build/rainy_avg/reports/eco2_clock_wires_start.txt
    eco2: 8 nets changed, 4 old wires destroyed
    clock wires: 41 clock nets with a non-default rule held, 0 without wire or open left to the router:
    clock wires: 41 clock nets released
    eco2: antenna round 1, 0 nets
    clock wires: 1947 clock nets routed at the start, 41 of them with a non-default rule;
      0 nets with a non-default rule changed, 0 leaf nets with the default rule changed,
      0 without wires, 0 open, 0 narrower than their rule

The comparison (item 1)
-----------------------

At the end of a round the comparison now stops the stage on a changed net with a
non-default rule, a recorded clock net without wire, an open clock net or a wire
narrower than its rule, and lists each changed leaf net once (the sixth pass's
trial counted leaf nets once for each route, 3,812). Each rule net's length by layer
is printed before and after.

``make compare-clock-wires`` runs the same comparison between two saved databases. On
the fifth pass's build (release 1.0), with the new comparison::

    $ make compare-clock-wires CLOCK_WIRES_BEFORE=final CLOCK_WIRES_AFTER=eco
    clock wires: clk_trunk_street (clock_trunk) before Metal3 3.3 Metal4 851.9 Metal5 440.6
      after Metal2 4.2 Metal3 14.9 Metal4 891.5 Metal5 2620.3
    clock wires: 1947 clock nets routed at the start, 41 of them with a non-default rule;
      13 nets with a non-default rule changed, 5 leaf nets with the default rule changed,
      0 without wires, 0 open, 0 narrower than their rule
    clock wires: changed clknet_7_90__leaf_clk_ratio_regs
    ... (13 nets: clk_trunk_street, clk_trunk_west, clk_trunk, clk_front, clk_out_gates_0
      and 8 long nets)
    Error: compare_clock_wires.tcl, 29 clock wires: 13 changed, 0 without wires, 0 open,
      0 narrow (see .../reports/eco_vs_final_clock_wires.rpt)

The old comparison counted all 18 as misses; the 5 leaf nets are now listed. On this
pass's build, from the routed stage to the end of both rounds::

    $ make compare-clock-wires CLOCK_WIRES_BEFORE=final CLOCK_WIRES_AFTER=eco2
    clock wires: clk_trunk_street (clock_trunk) before Metal3 17.3 Metal4 851.9 Metal5 416.6
      after Metal3 17.3 Metal4 851.9 Metal5 416.6
    clock wires: 1947 clock nets routed at the start, 41 of them with a non-default rule;
      0 nets with a non-default rule changed, 11 leaf nets with the default rule changed,
      0 without wires, 0 open, 0 narrower than their rule
    compare_clock_wires: PASS

The tree after the rounds (item 2)
----------------------------------

The own clock-tree check (scripts/check_clock_tree.tcl) at slow in func, on the routed
tree (final stage, the flow's extraction) and after both rounds (sign-off's
extraction, in ``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Skew
     - Insertion
     - Worst tree slew
     - Trunk rule
   * - release 1.0, after the rounds
     - 0.584 ns
     - 2.505 ns
     - 0.361 ns (fails)
     - fails
   * - sixth pass, after the rounds
     - 0.538 ns
     - 2.462 ns
     - 0.295 ns
     - pass
   * - seventh pass, routed
     - 0.540 ns
     - 2.464 ns
     - 0.296 ns
     - pass
   * - seventh pass, after the rounds
     - 0.537 ns
     - 2.461 ns
     - 0.295 ns
     - pass
   * - budget
     - 0.6 ns
     - 2.7 ns
     - 0.35 ns
     -

After the rounds the tree is within 0.003 ns of the routed tree on all three (asked:
0.02 ns). The check passes at every corner and in both modes (fast: 0.319 ns skew,
0.244 ns slew, 1.179 ns insertion; with the SDC's derates 2.710 ns at slow and
1.291 ns at fast). The trunk rule passes on all 9 trunk nets: wires only on Metal4
and Metal5 away from pins and their cells, at least 0.40 um wide. The routed stage is
the sixth pass's to the byte (final.def and final.v have the same checksums in both
builds), so its tree is the same.

clk_trunk_street by layer (scripts/report_clock_layers.tcl; runs/integration/
clock_layers.txt has every trunk and long net after the rounds):

.. list-table::
   :header-rows: 1

   * - Database
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - release 1.0, after the rounds
     - 191.82 um
     - 40.32 um
     - 698.52 um
     - 1858.44 um
   * - seventh pass, routed (final)
     - 0
     - 17.28 um
     - 851.88 um
     - 416.58 um
   * - seventh pass, after the rounds (eco2)
     - 0
     - 17.28 um
     - 851.88 um
     - 416.58 um

Each round against its own view (item 2)
----------------------------------------

Slow setup and fast hold in func, from the flow's summaries
(build/rainy_avg/reports/ROUND_view_summary.rpt after the round's repair, with changed
nets estimated from placement, and ROUND_summary.rpt after routing and extraction):

.. list-table::
   :header-rows: 1

   * - Round
     - View: setup, hold
     - Extracted: setup, hold
     - Drift: setup, hold
     - Cells added
     - Leaf nets changed
   * - start (routed, final stage)
     - -
     - +0.476 ns, +0.014 ns
     - -
     - -
     - -
   * - first round
     - +0.148 ns, +0.050 ns
     - +0.170 ns, +0.049 ns
     - +0.022 ns, -0.001 ns
     - 139 (8 buffers from repair_design for 19 slew and 3 fanout violations, 9
       long-net buffers, 93 hold buffers, 29 diodes; 9 cells resized)
     - 11
   * - second round
     - +0.170 ns, +0.050 ns
     - +0.170 ns, +0.046 ns
     - 0.000 ns, -0.004 ns
     - 4 (1 fanout buffer, 3 hold buffers)
     - 0

Each round is within 0.022 ns of setup and 0.004 ns of hold of its own view (asked:
0.06 ns and 0.03 ns). Slow hold after the rounds is +0.130 ns. Shift mode: setup
+2.767 ns, hold +0.046 ns at fast (sign-off).

Data slew, capacitance, fanout and antennas (item 2)
----------------------------------------------------

Sign-off's worst data pin at slow is _157891_/B at 0.6733 ns against 0.75 ns, in
both modes, so no data pin is above 0.70 ns. The first round buffered 9 routed nets
over 90% of the limit and the second none (repair_long_nets). Capacitance (worst
u_lane1.u_bank2.u_sram/A_DOUT[56], 20.8 fF against 64 fF), fanout (worst 8 of 8) and
the antenna check (0 nets) pass: electrical 19 of 19, antenna 1 of 1.

Why setup fell from +0.281 ns to +0.170 ns
------------------------------------------

``make setup-paths`` (scripts/setup_paths.tcl) takes the 20 worst setup paths of the
second round's database, with the flow's extraction at slow, and times the same paths
on the final stage's database, listing the cells that the rounds added, resized or
moved on them and the antenna diodes among their loads. On this pass
(build/rainy_avg/reports/setup_paths_eco2_vs_final/table.txt, first lines)::

    u_ratio_unit.low_low_q[27]$_DFF_PN0_/D from u_ratio_unit.stage6_reciprocal[4]$_DFF_PN0_/Q:
      slack 0.616 -> 0.170, arrival 9.712 -> 10.159, capture clock 2.009 -> 2.010, ...;
      45 cells, 2 changed
        added fanout11820 (sg13g2_buf_2, drives 8 pins, 3 of them antenna diodes)
        fanout7063 (sg13g2_buf_16) drives 12 -> 2 pins, 5 -> 0 antenna diodes

and the same path in full at the final stage (earlier.rpt; fanout, cap in pF, slew,
delay, time)::

    12    0.110    0.064    0.198    3.059 ^ fanout7063/X (sg13g2_buf_16)
     3    0.020    0.080    0.189    3.248 ^ fanout7058/X (sg13g2_buf_2)
    ...
                                 0.686   slack (MET)

and after the rounds (later.rpt)::

     2    0.052    0.046    0.185    3.043 ^ fanout7063/X (sg13g2_buf_16)
     8    0.116    0.374    0.384    3.427 ^ fanout11820/X (sg13g2_buf_2)
     3    0.023    0.097    0.326    3.753 ^ fanout7058/X (sg13g2_buf_2)
    ...
                                 0.170   slack (MET)

At the final stage the worst path into low_low_q[27] starts at stage6_reciprocal[0]
(0.616 ns, the table's figure); the one from stage6_reciprocal[4] had 0.686 ns.

The cause: the route stage's antenna repair put 5 diodes on net7062, the output of
fanout7063, which took it to 12 input pins against the Liberty fanout limit of 8. The
first round's repair_design mended that fanout (3 fanout violations in the round) by
splitting the net with a buf_2, fanout11820, which took the 3 critical fanout buffers
of u_ratio_unit.stage6_reciprocal[4] with 3 of the diodes. Its 0.384 ns and the slower
slew into fanout7058 cost 0.516 ns on this path (0.686 to 0.170 ns); the capture clock
did not move (2.009 to 2.010 ns). 9 of the 20 paths go through fanout11820 and lost
0.378 to 0.446 ns each; 2 more in lane 1 (e2_word[55] to e3_threshold) go through a
buf_2 added the same way (fanout11822, 2 diodes among its 8 loads) and lost 0.170 ns;
the other 9 moved by 0.035 ns at most. The table lists no other added, resized or
moved cell on the 20 paths: no hold buffer, no long-net buffer and none of the trunk
diodes' neighbours.

Release 1.0 has the same cause at the same endpoint. On its build (runs/fifth_pass.rst)
the same script gives::

    u_ratio_unit.low_low_q[27]$_DFF_PN0_/D from u_ratio_unit.stage6_reciprocal[4]$_DFF_PN0_/Q:
      slack 0.684 -> 0.281, arrival 9.616 -> 10.018, capture clock 1.985 -> 1.984, ...
        added fanout11807 (sg13g2_buf_2, drives 8 pins, 3 of them antenna diodes)
        fanout7063 (sg13g2_buf_16) drives 12 -> 2 pins, 5 -> 0 antenna diodes

So the 0.111 ns between the releases is 0.068 ns from the routed stage (this
endpoint at 0.616 against 0.684 ns before the rounds; its data arrival 0.096 ns later
and its capture clock 0.024 ns later) and 0.043 ns from a slower split in the round
(0.446 against 0.403 ns). The routed stages of the two releases differ beyond the
trunk's diodes: the global-route stage's repair ran on a different route. The same
script run on this pass's final stage against release 1.0's lists, on the 20 worst
routed paths (lane 2, lane 1 and the ratio unit's first stage), rebuffer cells added
or resized and fanout buffers moved by up to 5.7 um; which of these changes make up
the 0.068 ns on low_low_q[27] was not traced. The ECO script
does what it is asked to: the fanout limit is real, and repair_timing after it found
no path under its 0.10 ns margin. Recovering the time (repairing fanout without
putting critical loads behind a small buffer, or keeping route diodes off nets near
the limit) is left to a later job.

Figures
-------

From sign-off's report of each whole run (runs/signoff.csv holds the recorded ones):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass (release 1.0)
     - Sixth pass
     - Seventh pass (release 1.1)
     - Limit
   * - verdict, whole run
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed; routing and drc failed
     - SIGNOFF PASS, 29 passed
     - PASS
   * - setup, func, slow
     - +0.281 ns
     - +0.170 ns
     - +0.170 ns
     - 0
   * - hold, all corners and both modes
     - +0.049 ns (fast)
     - +0.046 ns (fast)
     - +0.046 ns (fast)
     - 0
   * - setup, shift, slow
     - +2.847 ns
     - +2.767 ns
     - +2.767 ns
     - 0
   * - worst data slew, slow
     - 0.720 ns
     - 0.673 ns
     - 0.673 ns
     - 0.75 ns (0.70 ns asked)
   * - clock-pin slew at typical
     - 128.6 ps
     - 131.1 ps
     - 131.1 ps
     - 150 ps
   * - sign-off clock skew
     - 0.595 ns
     - 0.548 ns
     - 0.547 ns
     - -
   * - sign-off port skew
     - 0.311 ns
     - 0.284 ns
     - 0.283 ns
     - 3% of the period or 0.5 ns
   * - routing violations, DRC markers (extra rules included)
     - 0, 0
     - 2, 2 (one spot)
     - 0, 0
     - 0
   * - own clock tree, slow: skew, insertion, slew
     - 0.584, 2.505, 0.361 ns (fails)
     - 0.538, 2.462, 0.295 ns
     - 0.537, 2.461, 0.295 ns
     - 0.6, 2.7, 0.35 ns
   * - utilization
     - 52.2%
     - 52.1%
     - 52.1%
     - about 52%
   * - standard-cell area
     - 980,798 um2
     - 978,731 um2
     - 978,731 um2
     - -
   * - die area
     - 4.273 mm2
     - 4.273 mm2
     - 4.273 mm2
     - 4.15 to 4.35 mm2
   * - logic cells
     - 44,999
     - 44,999
     - 44,999
     - 90,000
   * - IR drop, worst rail
     - 0.24% (2.90 mV)
     - 0.24% (2.89 mV)
     - 0.24% (2.89 mV)
     - 2%
   * - power on the steady accumulation, typical
     - 78.5 mW, 31.5 mW clock
     - 78.4 mW, 31.5 mW clock
     - 78.4 mW, 31.5 mW clock
     - -
   * - idle over load power
     - 9.5%
     - 9.4%
     - 9.4% (6.802 over 72.18 mW)
     - 15%
   * - current density, worst
     - 63% (VDD Metal1)
     - 64% (VDD Metal1)
     - 64% (VDD Metal1)
     - 100% of half the kit's limit
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 26, 14
   * - coverage, lines and branches
     - 99.76%, 99.52%
     - 99.76%, 99.52%
     - 99.76%, 99.52%
     - 90%
   * - rx_msps
     - 57.504
     - 57.504
     - 57.504
     - 57.5

The seventh pass differs from the sixth only after the rounds' routes, so most
figures are the same; the trial of the sixth pass (runs/sixth_pass.rst, Trial) gave
the same setup, hold and power.

Own checks
----------

``make own-checks`` ran after sign-off on eco2.odb, eco2.v and eco2.gds with
sign-off's parasitics and printed ``own checks passed``: floorplan (52.1%
utilization, street gaps 40.16 um, west region 625.92 um, 280 pins on their sides,
no signal above Metal5), clock tree (every line PASS at slow and fast in func and
shift, above), idle over workload power (9.4%), current density (worst 64% of the
long-life limit, VDD Metal1 at (566.96, 817.15) um), no shape on TopMetal2, derates
in both modes, scan shift through all nine chains (5,881 flops) and the four-state
runs on RTL and netlist.

Hand-off
--------

``make handoff`` wrote the views from this build into build/rainy_avg/handoff: GDS,
LEF, netlist and its simulation copy, func, shift and model SDC, and Liberty and SPEF
at slow, typical and fast, each Liberty view in a session of its own corner. The
picture (runs/layout.png, ``make layout-picture``) and the integration excerpts
(runs/integration/, ``make integration-reports`` on eco2.odb and the run of record's
output) come from the same build.

What failed or was not checked
------------------------------

- The first start's sign-off failed on the two pending rows left from the sixth pass,
  as listed above; nothing else failed in this pass.
- The held rule nets' own router patches are still not held. None met another net in
  this run, and sign-off's routing and DRC would show it if one did.
- The routed tree's skew is 0.540 ns against the plan's routed target of 0.50 ns
  (budget 0.6 ns met); not traced, left to a later job with the tree's size and power.
- Setup is +0.170 ns; its cause is above, its recovery left to a later job.
- Sign-off's routing check notes that nets with a non-default rule were held to the
  LEF's spacing, not to that rule's, and that the router's checker skips some
  LEF58_ENCLOSURE rules; the DRC deck, extra rules included in the whole run, found
  no marker.
- The trunk and long nets' lengths by layer were compared in the rounds and by
  ``make compare-clock-wires``; the leaf nets that the first round re-routed (11)
  were not timed one by one, but the tree check after the rounds covers every clock
  pin.

Eighth pass: the clock tree rebuilt for power
=============================================

The eighth pass rebuilds the clock tree for power, keeps the route's antenna diodes
from splitting nets in the ECO rounds, and moves a trunk via stack that the router
left off its pin. The RTL is frozen at commit 9037b68 and the testbench and its
vectors are locked, so neither changed. The build folder was a link to an empty
folder under /var/cache, in a clean clone beside the locked limits, at 12 threads.
It saw these starts:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Stages that make ran
   * - 8730c5e
     - first start, empty build folder (``make repair``, then ``make cts`` and
       ``make grt``, at 12 threads pinned to cores 0 to 5)
     - platform copy, synth to repair, cts, grt
   * - de3ee17
     - the ECO rounds' fanout change; ``make signoff NUM_CORES=12 FIRST_CORE=0``
     - drt, final, then eco until it was stopped for the next commit
   * - 6c344c4
     - the trunk via stack move; ``make signoff NUM_CORES=12 FIRST_CORE=0``
     - eco, eco2, GDS, sign-off with ``--record``, own checks

No flow input changed between the starts except those named, so every stage's
input stamp matches commit 6c344c4, which is the flow of record. The synthesized
netlist and the repaired placement are byte for byte those of release 1.1.

The whole sign-off run on that build ended in::

    SIGNOFF FAIL rainy_avg (not signed off): 28 passed; failed: antenna; not
    applicable: frozen, rebuilt, levels, faults, record

and the project's own checks with ``own checks passed``. Sign-off failed only on its
antenna check, on two double-width clock nets that the ECO rounds cannot repair (below), so
this pass is not a release and release 1.1 stays the release. No ``--release`` run,
hand-off views or integration excerpts were made from it.

Where the clock power went
--------------------------

scripts/clock_power.tcl (``make clock-power``) walks the clk network from the port
and puts every clock cell in one row by its place in the tree: the trunk, the root
gates and their first buffers, the first-level repeaters, the register and gate-group
buffers, balance chains (one-load buffers), tree levels, leaf drivers (a register or
SRAM clock pin among the loads), dummy loads (no load at all) and fine-grain gates.
It loads the design as sign-off's power check does, and its per-instance figures equal
sign-off's instance file. On release 1.1's final database, with its release run's
typical extraction and workload activity::

    row                               cells  internal switching   leakage     total  pin cap wire cap  sizes
                                                   mW        mW        uW        mW       pF       pF
    trunk and root buffer                 4     0.068     0.070      0.01     0.138    0.116    0.307  buf_16 x4
    always-on branch buffers              2     0.034     0.036      0.00     0.070    0.087    0.129  buf_16 x2
    root gates and first buffers          8     0.062     0.057      0.01     0.119    0.264    0.280  slgcp_1 x4, buf_16 x4
    first-level repeaters                10     0.117     0.069      0.01     0.186    0.173    0.410  buf_16 x10
    register and gate-group buffers      16     0.221     0.238      0.02     0.459    0.996    0.769  buf_16 x16
    balance stages                      267     4.270     0.858      0.37     5.128    4.014    1.279  buf_16 x267
    tree levels                         284     2.988     3.424      0.41     6.412   23.299   11.423  buf_16 x284
    leaf drivers                       1238    12.541     4.563      1.81    17.106   23.941   23.090  buf_16 x1238
    dummy loads                         763     1.456     0.000      0.18     1.456    0.000    0.000  inv_1 x456, inv_4 x94, inv_2 x73, buf_8 x71, buf_16 x45, inv_8 x17, inv_16 x7
    fine-grain gates                     55     0.198     0.043      0.02     0.240    0.953    0.177  slgcp_1 x55
    antenna diodes                       14    -0.000     0.000      0.00    -0.000    0.000    0.000  antennanp x14
    clk network                        2661    21.955     9.357      2.85    31.315   53.845   37.865
    apb_pclk tree                        72     0.111     0.051      0.09     0.163    1.529    1.360  buf_16 x54, inv_1 x10, slgcp_1 x7, inv_2 x1
    total                              2733    22.066     9.409      2.94    31.477   55.373   39.225

The register and SRAM clock pins' share of the switching is 1.7 mW (2.8 mW if every
branch ran all the time), while the 1,238 buf_16 leaf drivers took 17.1 mW, 12.5 mW
of it internal, the balance stages 5.1 mW and the dummy loads 1.5 mW. Fanout 8 needs
only 713 leaves, and a buf_16 is four times a buf_4, so the leaves' size weighed more
than their number.

The tree rebuilt
----------------

The tree stage now builds the trees below the branch heads and the fine-grain gates
itself, as the plan's Clock structure section describes: 8-ary by position, each
driver the smallest buffer within its load limit (buf_4 leaves, buf_8 or larger
above), every load of a tree at the same depth, no dummy loads, an 8-leaf subtree for
each SRAM's capture registers with A_CLK one stage ahead, and buf_2 chains in two
passes for balance. The reasoning for each choice is in the plan, and the trials that
led there in runs/clock_tree.rst.

Before the whole run the tree went to a reviewer with only the requirements, the plan
and the tree stage. Four serious findings (an A_CLK arriving after its capture
registers, the apb_pclk chain in the wrong place, no trunk rule on the apb_pclk port
net, fixed-size top buffers) and four minor ones became rows C1 to C8 of
doc/design_review.rst, and all were fixed before the run. The new own check item
sram_clock fails on release 1.1's final database (u_lane2.u_bank1.u_sram/A_CLK
0.161 ns after the earliest of its 64 capture registers at slow), so release 1.1
broke the plan's rule there.

The same table on this pass's final database, with this run's own extraction and
workload activity::

    row                               cells  internal switching   leakage     total  pin cap wire cap  sizes
                                                   mW        mW        uW        mW       pF       pF
    trunk and root buffer                 4     0.068     0.069      0.01     0.137    0.116    0.303  buf_16 x4
    always-on branch buffers              2     0.034     0.036      0.00     0.070    0.087    0.130  buf_16 x2
    root gates and first buffers          8     0.062     0.052      0.01     0.114    0.220    0.292  slgcp_1 x4, buf_16 x4
    first-level repeaters                10     0.117     0.062      0.01     0.179    0.129    0.405  buf_16 x10
    register and gate-group buffers      16     0.146     0.115      0.02     0.261    0.174    0.756  buf_16 x10, buf_2 x6
    balance stages                      327     0.709     0.306      0.06     1.014    1.090    0.852  buf_2 x325, buf_8 x2
    tree levels                         163     0.807     1.397      0.13     2.204    3.964   10.802  buf_8 x149, buf_16 x14
    leaf drivers                        757     2.019     3.379      0.29     5.398   17.113   19.178  buf_4 x714, buf_8 x40, buf_16 x3
    dummy loads                           0     0.000     0.000      0.00     0.000    0.000    0.000
    fine-grain gates                     55     0.195     0.023      0.02     0.218    0.505    0.078  slgcp_1 x55
    antenna diodes                       14    -0.000     0.000      0.00    -0.000    0.000    0.000  antennanp x14
    clk network                        1356     4.156     5.439      0.55     9.596   23.398   32.795
    apb_pclk tree                        59     0.043     0.031      0.02     0.075    0.817    1.005  buf_4 x26, buf_2 x15, slgcp_1 x7, buf_8 x6, buf_16 x3, antennanp x2
    total                              1415     4.199     5.471      0.57     9.671   24.215   33.800

The clock network takes 9.671 mW at typical on the steady accumulation, against
31.477 mW, and the design 56.387 mW against 78.425 mW. On clk the tree has 714
buf_4, 191 buf_8, 47 buf_16 (the trunk, the first level, the heads, the repeaters
and a few wide groups) and 331 buf_2 in balance chains, and no dummy load, against
1,924 buf_16 and 763 dummy loads. The leaf drivers take 5.4 mW, of which 2.0 mW is
their own internal power and 1.7 mW the pins they drive, and the tree levels and the
balance chains 3.2 mW together. The plan's floor for any tree with buf_4 leaves at
fanout 8 is about 8 mW with every branch running, so little is left to gain at the
leaves; the levels and the chains are the next place to look.

The tree itself, from the own clock-tree check at slow in func, no derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, after its rounds
     - Eighth pass, routed (flow extraction)
     - Eighth pass, after both rounds (sign-off extraction)
     - Target
   * - skew
     - 0.537 ns
     - 0.343 ns
     - 0.341 ns
     - 0.50 ns (budget 0.6)
   * - insertion delay
     - 2.461 ns
     - 2.433 ns
     - 2.433 ns (2.689 ns with the derates)
     - 2.55 ns (budget 2.7)
   * - worst slew on the tree
     - 0.295 ns
     - 0.189 ns
     - 0.190 ns
     - 0.30 ns (budget 0.35)
   * - least lead of an A_CLK over its capture registers
     - -0.161 ns (fails)
     - +0.169 ns
     - +0.171 ns (+0.071 ns at fast)
     - 0 or more
   * - register clock pins at typical (sign-off clocks)
     - 131.1 ps
     - not run
     - 105.6 ps
     - 130 ps (limit 150)
   * - trunk rule
     - pass
     - fails: 16.8 um of Metal3 on clk_trunk off its pin
     - pass, the stack moved onto the pin in the first round
     - Metal4 and Metal5 at double width

The rounds moved the tree by at most 0.002 ns (routed against after both rounds).
The die is unchanged (2523.36 x 1693.44 um). The standard-cell area fell by
71,700 um2, nearly all of it in the tree, so utilization is 50.4% against 52.1%. The
floorplan target of about 52% (within 3 points) holds; the old figure could only come
back with cells that serve no function.

Setup margin
------------

The ECO rounds now count fanout without antenna diodes. Before repair_design each
round holds every net that is over the limit of 8 only by its diodes, and splits a
net over it by real loads by slack, keeping the 7 most critical loads on the driver
(flow/eco.tcl). On release 1.1's routed database this took the rounds from +0.170 to
+0.453 ns of setup: net7062, with 7 loads and 5 route diodes, keeps its driver.

On this pass each round held 4 such nets and split none. Its routed start was
+0.453 ns, and the first round still lost 0.144 ns. ``make setup-paths
SETUP_PATHS_EARLIER=final SETUP_PATHS_LATER=eco2`` shows why (first lines)::

    u_rx_gate.square_q_high[20]$_DFF_PN0_/D from u_rx_gate.join_a[22]$_DFFE_PN0P_/Q:
      slack 0.839 -> 0.309, arrival 9.304 -> 9.833, capture clock 2.061 -> 2.061,
      skew 0.577 -> 0.578; 35 cells, 1 changed
        added hold11877 (sg13g2_dlygate4sd3_1, drives 1 pins, 0 of them antenna diodes)
    u_rx_gate.square_q_high[19]$_DFF_PN0_/D from u_rx_gate.join_a[24]$_DFFE_PN0P_/Q:
      slack 0.974 -> 0.372, ...; 34 cells, 1 changed
        added hold11872 (sg13g2_dlygate4sd3_1, drives 1 pins, 0 of them antenna diodes)

The first round's hold repair put a 0.638 ns delay cell right after
u_rx_gate.join_a[22]/Q, which feeds both a hold-critical path and the squaring
multiplier's setup-critical paths. Its setup margin of 0.10 ns let that happen. The
fanout split is gone from the worst paths, but the target of +0.35 ns after both
rounds, and of at most 0.10 ns lost in each round, is missed: +0.309 ns, 0.144 ns
lost in the first round and none in the second. The next step is hold repair with a
setup margin at the target, or hold cells at the hold-critical loads only. It was not
tried in this pass.

Per round, slow setup and fast hold in func (ns):

.. list-table::
   :header-rows: 1

   * - Round
     - Start
     - Own view
     - Extracted
     - Cells added
     - Nets changed
     - Rule nets changed
     - Leaf clock nets re-routed
     - Run time
   * - first
     - +0.453 / +0.011
     - +0.302 / +0.050
     - +0.309 / +0.045
     - 135
     - 262
     - 0 (clk_trunk moved before the record)
     - 22
     - 2,064 s
   * - second
     - +0.309 / +0.045
     - +0.309 / +0.039
     - +0.309 / +0.045
     - 5
     - 16
     - 0
     - 3
     - 1,940 s

Trunk via stack off its pin
---------------------------

The own clock-tree check on this pass's routed database failed its trunk item:
``clk_trunk has 0.20 um wide wire on Metal3 at (50.3, 844.5)``. The detailed router
had reached clk_front_buf/A on Metal3 and climbed to Metal5 16.8 um away, where
release 1.1 climbed at the pin. The same happened in a trial route of the tree before
the run. flow/trunk_access.tcl now moves such a stack onto the pin's own Via2 at the
start of each ECO round, before the clock wires are recorded, and turns the Metal3 run
into Metal5 at the rule's width. It checks the new shapes against every other net
first and stops the round if one comes within the rule's spacing. The first round
printed::

    clk_trunk: via stack moved from (50.400, 844.620) to the pin's Via2 at
    (33.600, 845.040), 17.22 um of Metal3 now Metal5

and the second round found nothing to move.

Antennas on two double-width clock nets
---------------------------------------

Sign-off's antenna check failed::

    FAIL  antenna      0 of 1 items passed, 158 s
            fail nets: 2 nets break an antenna rule: clk_out_gates_0 on Metal4 at
            _169437__delay_0_buf/A (ratio 286.75, at most 200.00), clk_front_gates_1
            on Metal4 ...

Both are gate-group nets longer than 400 um, so they carry the double-width rule, and
their far loads are now the first buf_2 stage of a fine-grain gate's balance chain,
whose small gate makes the Metal4 ratio high. The detailed route left 12 nets over
the rule. The ECO rounds repaired the 10 signal nets, but they hold every net with a
non-default rule out of their antenna repair and router, so these two stayed. The
global route puts diodes only at the trunk's own input pins.

The detailed-route stage (flow/drt.tcl) now runs up to three antenna rounds of its
own, before any wire is held, as the ECO rounds do for signal nets. A trial of that stage on
this pass's global route (3 threads, so its route differs in detail) left the same
12 nets after its first route, clk_out_gates_0 and clk_front_gates_1 among them. After
one round of diodes and routing only one signal net (net4786, ratio 302.68) was over
the rule, and the two clock nets were clean; after the second, no net was over it.
The trial ended with 0 router violations and +0.452 ns of setup at slow and
+0.012 ns of hold at fast on the flow's extraction, against +0.453 and +0.011 ns for
this pass's routed stage.
This change has not been through a whole run.

Smaller findings
----------------

- Spacing of the rule nets: scripts/report_clock_layers.tcl now measures, for every
  net with a non-default rule, the least spacing on Metal4 and Metal5 to any shape of
  another net (the router's patches read from a DEF of the same database). On
  release 1.1's final database it found 6 pairs closer than the rule's 0.42 um on
  Metal4, at two via stacks where a rule net comes down to a pin (least 0.275 um),
  none on Metal5 and none closer than the LEF's spacing. On this pass's final
  database (after both rounds), over 40 rule nets: 3 pairs closer than the rule on
  Metal4 (least 0.275 um, clk_trunk's via stack at u_cg_ratio.u_cell/CLK against
  net7803, a signal net that the first round routed again), none on Metal5 (least
  0.430 um) and none closer than the LEF's spacing. The rounds hold the rule nets to
  the LEF's spacing, as sign-off's routing check does, not to the rule's. 14 rule nets
  have no shape on Metal4 or Metal5, so nothing of theirs is measured.
- doc/integration.rst's input-slack table is now release 1.1's, from
  ``make input-slack`` (scripts/input_slack.tcl) on its final database and release
  run's extraction, in place of the fourth pass's.
- The plan's Clock structure section now describes the tree as built and derives its
  sizes. The pass-by-pass history is in runs/clock_tree.rst.

Figures against release 1.1
---------------------------

From the whole sign-off runs of record (release 1.1: the seventh pass) and the own
clock-tree check on the same builds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Eighth pass
   * - setup, slow, func, with the long-life derates
     - +0.170 ns
     - +0.309 ns
   * - hold, slow and fast (func and shift)
     - +0.130 and +0.046 ns
     - +0.150 and +0.045 ns
   * - register clock pins at typical (sign-off clocks)
     - 131.1 ps
     - 105.6 ps
   * - port skew at slow
     - 0.283 ns
     - 0.182 ns
   * - clock skew and latency (sign-off's figures, release run for 1.1)
     - 0.547 ns, 2.241 ns
     - 0.349 ns, 2.333 ns
   * - data slew, worst pin
     - 0.673 ns
     - 0.673 ns (_163700_/A1)
   * - power on the steady accumulation, typical
     - 78.43 mW (clock 31.48 mW)
     - 56.39 mW (clock 9.67 mW, SRAMs 6.25 mW)
   * - static IR drop
     - 0.24% (2.89 mV)
     - 0.15% (1.84 mV)
   * - standard-cell area, utilization
     - 978,731 um2, 52.1%
     - 907,033 um2, 50.4%
   * - wire length
     - 3,156,296 um
     - 3,090,752 um
   * - router violations, DRC markers (862 rules)
     - 0, 0
     - 0, 0
   * - antenna
     - pass
     - fails on 2 nets
   * - LVS, equivalence, gate-level simulation, coverage, mutants
     - pass
     - pass (99.76% lines, 99.52% branches, 27 of 30 and 16 of 20 mutants)


Own checks
----------

``make own-checks`` on the final database, as ``make signoff`` ran it after sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (scripts/check_floorplan.tcl)
     - pass; utilization 50.4%, street 40.16 um, 280 pins on their sides, no signal
       above Metal5
   * - clock tree (scripts/check_clock_tree.tcl), every corner and mode
     - pass; 0.341 ns skew, 2.433 ns insertion, 0.190 ns slew at slow, every A_CLK
       at least 0.171 ns ahead of its capture registers, trunk on Metal4 and Metal5
   * - idle over load power (scripts/check_power_ratio.py)
     - pass; 3.535 mW idle over 50.14 mW, 7.0% (release 1.1: 9.4%)
   * - current density (scripts/check_current_density.py)
     - pass; worst 33% of the halved limit, on the Metal1 rails (release 1.1: 64%)
   * - GDS layers (scripts/check_gds_layers.py)
     - pass; no shape on TopMetal2
   * - SDC derates (scripts/check_sdc_derates.tcl)
     - pass in func and shift
   * - scan shift (scripts/run_scan_shift.sh)
     - pass; 5,881 flops on 9 chains
   * - four-state run (scripts/run_xprop.sh)
     - pass on the RTL and on the netlist

The floorplan check counted 105 units instead of 17 in that run, because the SRAM
subtrees' 88 cells have names that begin with ``u_``
(``u_lane1_u_bank0_u_sram_clock_l0_0_buf`` and so on) and the check read such a name
as a unit before it looked for clock cells. It now takes a clock buffer as part of the
tree whatever its name, and on the same database it lists 17 units and 1,333 clock
tree cells, and every item passes as before.

What failed or was not checked
------------------------------

- Sign-off's antenna check failed on two double-width clock nets, as above. The fix
  in the detailed-route stage has had only the trial above (antennas 12, 1, then 0
  nets), not a whole run.
- Setup after both rounds is +0.309 ns against the target of +0.35 ns, and the first
  round lost 0.144 ns against the limit of 0.10 ns, from a hold delay cell (above).
- No release run, hand-off views, integration excerpts or layout picture were made
  from this pass; those of release 1.1 stand.
- The clock power table classes the first buf_2 stage of a chain ahead of a branch
  head as a register or gate-group buffer and the head after it as a tree level,
  because its rules go by structure and cannot tell where a chain of one-load buffers
  ends. Six cells on clk are affected.
- The own clock-tree check takes a trunk wire piece as pin access when any part of it
  lies within 3 um of a pin, so a Metal3 run that starts at a pin passes however long
  it is. clk_trunk_east on this pass and clk_trunk_street on release 1.1 have such
  runs (about 11 um and 17 um). Only a piece wholly away from the pins fails.
- The trial of the tree at the routed stage and the ECO fix on release 1.1 were run
  at other thread counts than the whole run (6 threads), so their routes differ from
  it in detail.

Ninth pass: the outline at 52%, antennas repaired before the held wires, and hold repair that keeps the setup target
====================================================================================================================

The ninth pass sizes the outline from the eighth pass's measured growth, repairs
antennas at detailed routing before any clock wire is held, and changes the ECO
rounds so that hold delay cells land where setup allows them and setup repair only
sizes cells. The specification's die-area goal is now 4.05 to 4.30 mm2. The RTL is
frozen at commit 9037b68 and the testbench and its vectors are locked, so neither
changed. The build folder was a link to an empty folder under /var/cache, in a clean
clone beside the locked limits, at 12 threads pinned to cores 0 to 11. It saw these
starts:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Stages that make ran
   * - 672b3f1
     - first start, empty build folder, ``make signoff NUM_CORES=12 FIRST_CORE=0``
     - platform copy, synth to final; stopped as the first ECO round began
   * - 90ad7bb
     - setup repair on the routed database by sizing only, hold repaired again in
       both modes after it (review row O1)
     - eco, which stopped on DRT-0206 (below)
   * - f8da389
     - trunk runs that another branch joins stay in place
     - eco, eco2, GDS, sign-off with ``--record``, own checks until stopped
   * - e7b80cb
     - register clock pins over the tree's slew limit get a leaf of their own
     - eco, eco2, GDS, sign-off with ``--record``, own checks

No input of a stage before the ECO rounds changed after the first start, so their
stamps match every later commit. The synthesized netlist is release 1.1's.

Outline
-------

The eighth pass kept release 1.1's outline, which was sized for release 1.1's tree
of buf_16 leaves and dummy loads, and came out at 50.4%. Its cells grew 19.6% from
synthesis with scan (758,476 um2) to the final layout (907,033 um2), 4.8% of it after
placement was repaired (865,159 um2). With 19.6% as the growth allowance the
floorplan stage gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 and eighth pass
     - Ninth pass
   * - growth allowance
     - 28%
     - 19.6%
   * - core
     - 2503.20 x 1670.76 um
     - 2466.24 x 1644.30 um
   * - die
     - 2523.36 x 1693.44 um, 4.273 mm2
     - 2486.40 x 1666.98 um, 4.145 mm2
   * - west and east regions
     - 625.92 and 268.16 um
     - 600.00 and 257.12 um
   * - channels and spine
     - 436.14 and 31.68 um
     - 421.02 and 35.46 um

Hold path behind hold11877
--------------------------

In the eighth pass the first ECO round lost 0.144 ns of setup to one delay cell,
hold11877 (sg13g2_dlygate4sd3_1, 0.638 ns), which hold repair put on the Q of
u_rx_gate.join_a[22]. That Q has a single load, the buf_1 fanout6502, which drives
the squaring multiplier's input, square_a[22]/D and the scan input of
u_rx_gate.g_fifo[0].entry[30]. The hold miss was on the scan hop. Read on the
round's starting database at fast, with the fast extraction alone::

    launch   clk_front_gates_1_buf, 7 balance stages, _169467_/GCLK ... join_a[22]/CLK   0.87
             join_a[22]/Q 1.01, fanout6502/X 1.08, g_fifo[0].entry[30]/SCD            1.08
    capture  clk_front_gates_0_buf, 11 balance stages, _169487_/GCLK ... entry[30]/CLK  1.10
             uncertainty 0.05, pessimism -0.02, library hold -0.09                     1.04
                                                                       slack (MET)     0.04

The two registers sit under different fine-grain gates, whose subtrees the tree stage
balances at slow. At fast the capture clock comes 0.23 ns after the launch clock, and
the zero-logic scan hop misses the repair's 0.05 ns margin by 0.01 ns. repair_timing
works back along the path from its start and takes the first driver whose loads can
bear a delay cell within its setup margin. With a margin of 0.10 ns that was the
join register's Q itself, whose one load led to paths with 0.453 ns of setup.

A trial of the round's repair steps on the same database with hold repair's setup
margin at 0.35 ns put the cell on fanout6502/X with the scan input as its only load
(``hold11877 sg13g2_dlygate4sd3_1 driver fanout6502/X loads 1
u_rx_gate.g_fifo[0].entry[30]/SCD``), and the round's view kept setup at +0.453 ns
with hold at +0.148 ns slow and +0.050 ns fast. Hold repair therefore keeps the
setup target of 0.35 ns. The skew between gate subtrees at fast stays (review row
O5).

The ratio unit and the routed setup
-----------------------------------

In the smaller outline the placer keeps the ratio unit in the north-west and runs it
into the west half of channel N, towards lane 1's logic. On the repaired placement
40.9% of its registers and 48.4% of its cell area lie in the west region, against
64.3% and 74.7% in the eighth pass, and 31% of its cells are in channel N (8.7%).
A trial with the west region kept at its old width (west share 0.73, 625.44 um)
placed 43.8% of the registers inside and no better global-route setup after the
first repair pass (-0.389 against -0.323 ns), so the region's width is not what
holds the unit, and the share stayed at 70%.

The routed stage came out at +0.259 ns of setup at slow, against +0.452 ns in the
eighth pass. Only one endpoint lies under the 0.35 ns target, and the next are at
0.353, 0.374 and 0.397 ns. The worst path is inside the ratio unit, from
stage6_reciprocal[3] through the low-by-low product to low_low_q[25].
Its two registers hang on different level-2 buffers of clk_ratio's tree, and the
launch clock arrives 0.54 ns after the capture clock with the long-life derates
(0.24 ns of it given back as reconvergence pessimism)::

    launch   clk_ratio_regs_buf/X 1.71, l2_2 (buf_16, 7 loads, 0.33 pF) 2.06,
             l1_16 2.32, l0_136 2.68 ^ stage6_reciprocal[3]/CLK
    capture  clk_ratio_regs_buf/X 10.17, l2_3 (buf_8, 6 loads) 10.44, l1_20 10.64,
             l0_159 10.83 ^ low_low_q[25]/CLK   (8.69 ns period)
    uncertainty -0.26, pessimism +0.24, library setup -0.41, slack 0.26

The unit's spread lengthens clk_ratio's tree below the common point, and the
derates charge that length to setup.

Antennas
--------

The antenna rounds are written once (flow/backend.tcl) and run at detailed routing
with no wire held, and in each ECO round with the rule nets held. On this pass the
detailed-route stage went from 14 nets over the rule to 3 and then to none, with no
router violation at the end, so no clock net with the rule reached the ECO rounds
over the rule::

    drt: antenna round 1, 14 nets
    drt: antenna round 2, 3 nets
    drt: antenna round 3, 0 nets
    eco: antenna round 1, 4 nets
    eco: antenna round 2, 0 nets
    eco2: antenna round 1, 0 nets

Sign-off's antenna check passed in both whole runs of this pass.

ECO rounds
----------

Setup repair in a round now only sizes cells and swaps pins (no buffering, buffer
removal or cloning), aims at the 0.35 ns target plus 0.06 ns, and is followed by hold
repair in func and shift, which keeps the 0.35 ns target as its setup margin.

The first attempt at the first round stopped in its detailed route::

    Error: clk_trunk 1 pin not visited #guides = 34
    INSTTERM: (INST/CELL/TERM/NET) trunk_diode_2 sg13g2_antennanp A clk_trunk
    [ERROR DRT-0206] checkConnectivity error.

The trunk move had turned 19.20 um of clk_trunk's Metal3 into Metal5, and the Via2 of
trunk_diode_2 stood on that run, between its ends. A run that another branch joins
between its ends now stays in place, which left that run, clk_trunk_east's (another
net's Metal4 at the pin) and one of clk_trunk_street's (VSS within the Metal5
spacing), and moved three short runs.

First sign-off run
------------------

The whole sign-off run on the build of f8da389 ended in::

    SIGNOFF FAIL rainy_avg (not signed off): 28 passed; failed: clocks; not
    applicable: frozen, rebuilt, levels, faults, record

Antennas, routing, DRC (862 rules, 0 markers), LVS, equivalence, gate-level
simulation and timing passed, with setup at +0.348 ns and hold at +0.050 ns fast and
+0.123 ns slow. The clocks check failed on the register clock pins' slew at typical::

    fail slew/func/typ_1p20V_25C: 376.4 ps (at most 150), u_ratio_unit.ratio_index[8]$_DFF_PN0_/CLK; 2 of 5881 pins over

The own clock-tree check failed on the same two pins, with 0.452 ns of slew at slow,
0.788 ns of skew and 2.773 ns of insertion, all at ratio_index[8], and on the trunk
(below). The two registers, ratio_index[0] and [8], sit in channel S at about
(1266, 595) um. The tree stage had put them in one leaf, clk_ratio_regs_l0_155, with
six registers of the ratio unit in channel N, and placed its buf_16 in channel N at
(1122, 1055) um, so 0.35 pF of leaf net ran across the macro rows. Its parent,
clk_ratio_regs_l1_19, drives from channel S, and the leaf driver's input came to
0.360 ns at slow. The grouping of leaves by place does not see the macro rows, and
the ratio unit's spread over both channels gave it a leaf to split.

The ECO round now moves every register clock pin over the tree's limit of 0.35 ns at
slow to a buf_4 of its own, at the pins' centre and driven from the leaf driver's
parent where that net has room, and gives a tree buffer input over the limit a
buf_16 driver. The nets that change are dropped from the round's record of clock
wires and routed again. In a trial of the round's repair steps on the failed build::

    ecotrial3: 2 clock pins on clk_ratio_regs_l0_155 moved to ecotrial3_clock_leaf_012331 on clk_ratio_regs_l1_19
    ecotrial3: clk_ratio_regs_l0_155_buf/A at 0.360 ns, clk_ratio_regs_l1_19_buf from sg13g2_buf_8 to sg13g2_buf_16

and the round's view of setup came to +0.372 ns. The whole run was then started again
from the first ECO round at e7b80cb.

Per round
---------

From the stage summaries (slow setup in func; hold at fast in func, slow in brackets),
for the whole run of record at e7b80cb. The routed start is the detailed-route stage.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup
     - Hold
     - Cells added, nets changed, run time
   * - routed start (final)
     - +0.259 ns
     - +0.005 ns (+0.006)
     -
   * - first round, its own view
     - +0.357 ns
     - +0.050 ns (+0.123)
     -
   * - first round, extracted
     - +0.378 ns
     - +0.048 ns (+0.123)
     - 87, 221, 1261 s
   * - second round, its own view
     - +0.417 ns
     - +0.050 ns (+0.123)
     -
   * - second round, extracted
     - +0.390 ns
     - +0.050 ns (+0.123)
     - 4, 14, 712 s

Neither round lost setup: the first gained 0.119 ns on the routed start and the second
0.012 ns. The first round added 71 hold cells (69 in func, 2 in shift), 5 buffers and
7 resized cells for slew, 3 cells sized up for setup and the new clock leaf; the
second added 4 hold cells. The round's view and
the extracted result differed by +0.021 and -0.027 ns of setup, inside the 0.06 ns
allowed for. In the attempt at f8da389, without the clock leaf, the second round's view
of +0.426 ns came out at +0.348 ns once extracted, 0.078 ns below, so the allowance
does not always hold.

The worst paths from the routed stage to the end of the rounds at f8da389
(``make setup-paths SETUP_PATHS_EARLIER=final SETUP_PATHS_LATER=eco2``), before the
clock leaf::

    u_ratio_unit.low_low_q[25]$_DFF_PN0_/D from u_ratio_unit.stage6_reciprocal[4]$_DFF_PN0_/Q: slack 0.259 -> 0.348, arrival 10.151 -> 10.064, capture clock 2.140 -> 2.140, skew 0.563 -> 0.511; 39 cells,
        resized rebuffer10210 (sg13g2_buf_1 -> sg13g2_buf_8)
    u_ratio_unit.low_low_i[23]$_DFF_PN0_/D from u_ratio_unit.stage6_reciprocal[3]$_DFF_PN0_/Q: slack 0.397 -> 0.423, arrival 9.944 -> 9.918, capture clock 2.124 -> 2.124, skew 0.579 -> 0.579; 34 cells, 0 changed
    u_lane1.e3_threshold[24]$_DFFE_PN0P_/D from u_lane1.e2_word[60]$_DFFE_PN0P_/Q: slack 0.436 -> 0.426, arrival 9.941 -> 9.941, capture clock 2.099 -> 2.089, skew 0.388 -> 0.395; 40 cells, 0 changed
    u_ratio_unit.low_low_q[27]$_DFF_PN0_/D from u_ratio_unit.stage6_reciprocal[4]$_DFF_PN0_/Q: slack 0.353 -> 0.429, arrival 10.114 -> 10.039, capture clock 2.121 -> 2.121, skew 0.582 -> 0.530; 40 cells,
        resized rebuffer10210 (sg13g2_buf_1 -> sg13g2_buf_8)

Trunk check
-----------

The own clock-tree check now passes a trunk piece off Metal4 and Metal5 only when the
whole piece lies within 0.6 um of one pin shape, the reach of a via stack's landing
metal (the plan, Clock structure). On the final databases of release 1.1 and of the
eighth pass, which the old check passed, it fails with 28 pieces each::

    FAIL trunk  9 nets (clk_trunk, clk, clk_ratio_buf_in, clk_trunk_street, clk_trunk_west, clk_lane_n_buf_in and 3 more), wires only on Metal4 and Metal5 more than 0.6 um from a pin shape, ...; 28 problems: ...
    NOTE trunk  clk_trunk_east has 10.76 um of Metal3 at 0.20 um wide from (2253.50, 844.10), 10.56 um beyond its nearest pin      (eighth pass)
    NOTE trunk  clk_trunk_street has 6.44 um of Metal3 at 0.20 um wide from (1439.42, 1272.08), 5.77 um beyond its nearest pin    (release 1.1)

flow/trunk_access.tcl now also moves a Metal3 run that starts at a pin's Via2 and
climbs to Metal4 or Metal5 away from it: the run becomes Metal5 at the rule's width
over a new stack on the pin, unless another net's wire is in the way or another
branch joins the run. On this pass the rounds moved three runs and left three::

    clk_trunk: 1.44 um of Metal3 from the pin's Via2 at (1009.920, 833.700) to the via stack at (1008.480, 833.700) now Metal5, with a stack on the pin, the old stack kept
    clk_trunk: Metal3 run from the pin's Via2 at (14.400, 833.700) to the via stack at (33.600, 833.700) left in place, a branch joins the run at (32.160, 833.700)
    clk_trunk_east: Metal3 run from the pin's Via2 at (2244.960, 832.860) to the via stack at (2238.240, 832.860) left in place, a Metal4 pad at the pin would come within 420 of net11157, net7716, net8610
    clk_trunk_street: 1.92 um of Metal3 ... now Metal5, with a stack on the pin, the old stack kept
    clk_trunk_street: 4.80 um of Metal3 ... now Metal5, with a stack on the pin, the old stack removed
    clk_trunk_street: Metal3 run from the pin's Via2 at (1413.600, 413.700) to the via stack at (1420.320, 413.700) left in place, Metal5 at 1413400 413500 1420520 413900 would come within 420 of VSS

The check still fails on this pass, with 30 pieces. They are the three runs left in
place (clk_trunk's 19.40 um among them) and kinds that no move covers yet: Metal3
links between two pins with no stack (each root gate to its buf_16, 11.24 um, and
the clk port to the root buffer, 14.50 um), and Metal2 offsets of 1 to 2.5 um from
Via1 to Via2 at Metal1 pins. The failure stands in signoff/pending as the row
clock_tree.

Whole sign-off run of record
----------------------------

The whole sign-off run on the build of e7b80cb ended in::

    SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults,
    record

and ``make own-checks`` with every check passing but the clock tree's trunk item
(below). DRC ran 862 rules, extra rules included, with 0 markers (2,416 s).

Figures against release 1.1 and the eighth pass
-----------------------------------------------

From the whole sign-off runs (release 1.1: the seventh pass) and the own checks on
the same builds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Eighth pass
     - Ninth pass
   * - die, utilization
     - 4.273 mm2, 52.1%
     - 4.273 mm2, 50.4%
     - 4.145 mm2, 52.0%
   * - standard-cell area
     - 978,731 um2
     - 907,033 um2
     - 908,223 um2
   * - setup, slow, func, with the long-life derates
     - +0.170 ns
     - +0.309 ns
     - +0.390 ns
   * - hold, slow and fast (func and shift)
     - +0.130 and +0.046 ns
     - +0.150 and +0.045 ns
     - +0.123 and +0.050 ns
   * - register clock pins at typical (sign-off clocks)
     - 131.1 ps
     - 105.6 ps
     - 106.6 ps
   * - port skew at slow
     - 0.283 ns
     - 0.182 ns
     - 0.238 ns
   * - clock skew, insertion and tree slew at slow (own check)
     - 0.537, 2.461 and 0.295 ns
     - 0.341, 2.433 and 0.190 ns
     - 0.494, 2.479 and 0.344 ns
   * - least A_CLK lead over its capture registers, slow
     - -0.161 ns (fails)
     - 0.171 ns
     - 0.157 ns
   * - data slew, worst pin
     - 0.673 ns
     - 0.673 ns
     - 0.671 ns
   * - power on the steady accumulation, typical
     - 78.43 mW (clock 31.48 mW)
     - 56.39 mW (clock 9.67 mW)
     - 56.56 mW (clock 9.68 mW, SRAMs 6.25 mW)
   * - idle over load, standard cells
     - 9.4%
     - 7.0%
     - 7.1%
   * - static IR drop
     - 0.24% (2.89 mV)
     - 0.15% (1.84 mV)
     - 0.25% (3.04 mV)
   * - current density, worst
     - 64% of the halved limit
     - 33%
     - 55% (VDD Metal1 rail)
   * - wire length
     - 3,156,296 um
     - 3,090,752 um
     - 3,048,682 um
   * - antenna
     - pass
     - fails on 2 nets
     - pass
   * - trunk pieces off Metal4 and Metal5, 0.6 um check
     - 28
     - 28
     - 30

The smaller outline raised the IR drop and the rail current density, since the
same current runs through fewer straps (24 a rail instead of 25), and both stay well
inside their limits. The skew grew with the ratio unit's spread, and stays under the
0.6 ns target.

Own checks
----------

``make own-checks`` on the final database, as ``make signoff`` ran it after sign-off,
ended in ``own checks failed: check-clock-tree``, on the trunk item alone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (scripts/check_floorplan.tcl)
     - pass; utilization 52.01% (target 52% within a point), street 40.16 um, west
       region 600.00 um, 280 pins on their sides, no signal above Metal5
   * - clock tree (scripts/check_clock_tree.tcl), every corner and mode
     - fails on the trunk (30 pieces); passes skew 0.494 ns, insertion 2.479 ns and
       slew 0.344 ns at slow, every A_CLK at least 0.157 ns ahead of its capture
       registers
   * - idle over load power (scripts/check_power_ratio.py)
     - pass; 3.554 mW idle over 50.32 mW, 7.1%
   * - current density (scripts/check_current_density.py)
     - pass; worst 55% of the halved limit, VDD Metal1 rail
   * - GDS layers (scripts/check_gds_layers.py)
     - pass; no shape on TopMetal2
   * - SDC derates (scripts/check_sdc_derates.tcl)
     - pass in func and shift
   * - scan shift (scripts/run_scan_shift.sh)
     - pass; 5,881 flops on 9 chains of 711 to 712 (clk) and 187 (apb_pclk)
   * - four-state run (scripts/run_xprop.sh)
     - pass on the RTL and on the netlist

Clock power
-----------

``make clock-power`` on the run of record's layout, typical extraction and workload
activity. Its clock total equals sign-off's instance file (9.6823 mW on both sides)::

    row                               cells  internal switching   leakage     total  pin cap wire cap  sizes
                                                   mW        mW        uW        mW       pF       pF  
    trunk and root buffer                 4     0.068     0.070      0.01     0.138    0.116    0.307  buf_16 x4
    always-on branch buffers              2     0.034     0.033      0.00     0.067    0.087    0.113  buf_16 x2
    root gates and first buffers          8     0.062     0.046      0.01     0.108    0.220    0.232  slgcp_1 x4, buf_16 x4
    first-level repeaters                 9     0.100     0.052      0.01     0.153    0.112    0.365  buf_16 x9
    register and gate-group buffers      16     0.146     0.093      0.02     0.239    0.179    0.595  buf_16 x10, buf_2 x6
    balance stages                      332     0.720     0.336      0.06     1.057    1.103    1.017  buf_2 x330, buf_8 x2
    tree levels                         163     0.815     1.412      0.13     2.227    3.974   10.637  buf_8 x149, buf_16 x14
    leaf drivers                        758     2.036     3.372      0.29     5.409   17.113   18.786  buf_4 x719, buf_8 x34, buf_16 x5
    dummy loads                           0     0.000     0.000      0.00     0.000    0.000    0.000  
    fine-grain gates                     55     0.196     0.022      0.02     0.218    0.496    0.085  slgcp_1 x55
    antenna diodes                       18    -0.000     0.000      0.00    -0.000    0.000    0.000  antennanp x18
    clk network                        1365     4.177     5.437      0.55     9.615   23.400   32.138  
    apb_pclk tree                        54     0.038     0.029      0.02     0.067    0.795    0.938  buf_4 x26, buf_2 x10, buf_8 x7, slgcp_1 x7, buf_16 x2, antennanp x2
    total                              1419     4.216     5.466      0.57     9.682   24.195   33.076  
    

The leaves are 719 buf_4, 34 buf_8 and 5 buf_16, and the tree is within 0.01 mW of the
eighth pass's 9.671 mW. The table's rule for where a balance chain ends still puts
the first buf_2 of six chains among the register and gate-group buffers.

Release run and hand-off
------------------------

``signoff run signoff/rainy_avg.toml --release -j 11 --out build/signoff_release``
on the same build, from a checkout of commit cd6c3c9 (e7b80cb with runs/signoff.csv
from the whole run and the clock_tree row in signoff/pending), ended in::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  routing      6 of 6 items passed, 403 s
    PASS  drc          3 of 3 items passed, 744 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock compared the locked limits and passed, and record compared all 20 items with
runs/signoff.csv and passed. Its DRC ran without the extra rules; the whole run's,
with them, ran 862 rules, with 0 markers in both. That run is release 1.2.

``make handoff`` wrote the views from this build into build/rainy_avg/handoff: GDS,
LEF, both netlists, the three constraint files, and Liberty and SPEF at slow, typical
and fast. The layout picture (runs/layout.png, ``make layout-picture``) and the
integration excerpts (runs/integration/, ``make integration-reports`` on eco2.odb
and the run of record's folder) come from the same build.

What failed or was not checked
------------------------------

- The own clock-tree check fails on the trunk's layers (above), on this release as on
  release 1.1. It stands in signoff/pending.
- The first whole sign-off run of this pass (f8da389) failed on two register clock
  pins, and the fix in the ECO rounds came after it. The run of record is the second,
  started again from the first ECO round in the same build folder.
- The ratio unit spreads over the west region and both channels (review row O2), and
  its tree's uncommon path costs setup on the worst paths (above). No trial of holding
  its registers in the west region was run.
- The placed-stage window of the floorplan check stays at 1.5 points (review row O6),
  and scan chains still hop between clock gates (O5).
- The allowance of 0.06 ns between a round's view and its extracted setup did not
  hold in the f8da389 attempt (0.078 ns); it held in the run of record.
- The leaf fix moves only registers whose clock slew is over the limit; it does not
  regroup the tree stage's leaves by channel.
- The trunk move and the leaf fix were each tried on one database before the run, not
  on several.

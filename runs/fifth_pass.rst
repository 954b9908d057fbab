Fifth pass: the whole sign-off run of record
============================================

``make signoff NUM_CORES=12 FIRST_CORE=0`` on a clean clone with an empty build
folder (a link to a folder under /var/cache), started at 05:31 from commit d822e09.
Three changes to the ECO rounds followed while the run was on its way, each found in
a trial round on the same placement. Each time the run was stopped and started again
in the same build folder from the new commit. Every stage is redone by the hash of
its inputs (see Stages redone by content), so make redid only the stages whose inputs
had changed, and the finished build is what commit b6878ba builds from an empty
folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Stages that make ran
   * - d822e09
     - first start, empty build folder
     - platform copy, synth to chains, repair (stopped)
   * - 80fb37f
     - ECO: clock nets in the router's remaining violations routed again
     - repair to final, eco (stopped)
   * - d37ac22
     - ECO: freed clock nets get new guides
     - eco (stopped)
   * - b6878ba
     - ECO: the clock-wire hold withdrawn
     - eco, eco2, GDS, sign-off with ``--record``, own checks

Sign-off ran from b6878ba, with an empty signoff/pending::

    SIGNOFF PASS rainy_avg: 28 passed; not applicable: lock, frozen, rebuilt, levels,
    faults, record

Lock was not applicable in the clean clone, whose location has no locked limits to
compare with. The release run below compared them and passed. Record
wrote its 18 figures to runs/signoff.csv, committed as 4bf5912.

A ``--release`` run on the same build, from a checkout of commit 4bf5912 (b6878ba
with runs/signoff.csv added) and its own output folder, gave::

    SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock compared the locked limits and passed, and record compared all 20 items with
runs/signoff.csv and passed. Its DRC left out the kit's extra rules, as the command
does for a release of over 10,000 cells (the whole run's DRC included them, with no
marker). That run is release 1.0.

Against the fourth pass (runs/fourth_pass.rst) the flow changed in the clock tree
stage (double width on long tree nets) and in the ECO rounds (margins, estimates for
changed nets, repair of long routed nets). The RTL, constraints, floorplan and
placement are unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - Fifth pass
     - Limit
   * - setup, func, slow
     - -0.060 ns, 6 endpoints
     - +0.281 ns
     - 0
   * - hold, all corners and both modes
     - +0.146 ns (fast)
     - +0.049 ns (fast, func and shift)
     - 0
   * - setup after routing, before the ECO rounds (flow's own report)
     - +0.289 ns
     - +0.451 ns
     - -
   * - clock-pin slew at typical
     - 159 ps, 1 pin over
     - 128.6 ps, none over
     - 150 ps
   * - sign-off clock skew (clock_skew_ns)
     - 0.576 ns
     - 0.595 ns
     - -
   * - sign-off port skew
     - 0.341 ns
     - 0.311 ns
     - 3% of the period or 0.5 ns
   * - data slew over 0.75 ns at slow
     - 41 pins, worst 1.163 ns
     - none
     - none
   * - DRC markers, extra rules included
     - 0
     - 0 (2,173 s)
     - 0
   * - utilization
     - 53.2%
     - 52.2%
     - about 52%
   * - die area
     - 4.273 mm2
     - 4.273 mm2
     - 4.15 to 4.35 mm2
   * - logic cells
     - 44,999
     - 44,999
     - 90,000
   * - IR drop, worst rail
     - 0.24% (2.92 mV)
     - 0.24% (2.90 mV)
     - 2%
   * - power on the steady accumulation, typical
     - 79.6 mW, 31.6 mW clock
     - 78.5 mW, 31.5 mW clock
     - -
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 26, 14
   * - coverage, lines and branches
     - 99.76%, 99.52%
     - 99.76%, 99.52%
     - 90%
   * - rx_msps
     - 57.504
     - 57.504
     - 57.5

Own checks
----------

``make own-checks`` ran after sign-off on eco2.odb, eco2.v and eco2.gds with
sign-off's parasitics, and ``make signoff`` ended with ``own checks failed:
check-clock-tree``. Floorplan (52.2% utilization, street and pins as planned, and the
new unit figures), current density (worst 63% of the long-life limit, VDD Metal1),
idle over workload power (9.5%: 6.827 over 72.24 mW at typical, func), no shape on
TopMetal2, derates in both modes, scan shift through all nine chains (5,881 flops)
and the four-state runs on RTL and netlist passed. The clock-tree check failed::

    FAIL trunk  9 nets ...; clk_trunk_street has 0.20 um wide wire on Metal3 at (1434.1, 1015.9),
      ... on Metal2 at (1434.1, 1015.9) ... and 4 more
    FAIL slew func slow_1p08V_125C clk worst 0.361 ns at u_cg_lane_s.u_cell/CLK over 10234 pins,
      limit 0.35; 1 over
    PASS skew func slow_1p08V_125C clk 0.584 ns over 5694 registers and 8 macro pins
    PASS insertion func slow_1p08V_125C clk 2.505 ns from the port to u_lane2.e6_word[35]
    NOTE insertion_derated func slow_1p08V_125C clk 2.758 ns ..., with the SDC's derates

(and the same slew in shift mode). The clock-layer report puts 191.8 um of Metal2 and
40.3 um of Metal3 at 0.2 um on clk_trunk_street, which the re-routes also lengthened
to about 2.6 mm on Metal4 and Metal5 (runs/integration/clock_layers.txt). Both misses come from the ECO
rounds' re-routes of
clock nets (Trunk wires through the ECO, below). The check stands in signoff/pending.

Stages redone by content
------------------------

Each stage now records the sha256 of its inputs in build/rainy_avg/stamps: its
script and the scripts that it sources, the shared settings, the constraints, the
settings that make passes in the environment, and the stamp of the stage before it
(scripts/input_hash.sh). A stage runs when that hash differs from its stamp, so file
dates no longer matter. On the finished build, a fresh clone of b6878ba linked to it
gave::

    $ make -n gds
    make: Nothing to be done for 'gds'.

and the same clone with the ECO's hold margin changed from 0.05 to 0.06 in
flow/eco.tcl ran only the two ECO rounds and the GDS::

    $ make -n gds
    taskset -c 0-7 openroad -no_init -exit flow/eco.tcl
    taskset -c 0-7 openroad -no_init -exit flow/eco2.tcl
    ... generate_klayout_tech.py ... klayout -zz ...

A build made by the old Makefile has no stamps, so it is redone once.

Clock tree with margin
----------------------

The worst tree pin (clkbuf_7_92__f_clk_ratio_regs/A, 0.337 ns at slow after routing)
and the register clock pin at 159 ps at typical (u_rx_gate.square_index[10]) were
both at the far end of tree nets that the tree builder left up to 1,070 um long,
because the ratio unit's registers cover 1.40 x 1.16 mm (Unit placement, below).
square_index[10] hung directly on such a net (clknet_7_84__leaf_clk_ratio_regs,
1,045 um from its buf_16), and the latest register sat behind two of them in series
(730 and 563 um). Every clock net with a load more than 400 um from its driver now
carries the trunk's double width and spacing, 32 nets in this pass. That halves
their resistance and adds no stage. The plan now states the basis of the tree's
figures (slow corner, extracted, no derates), the routed targets (0.50 ns skew,
2.55 ns insertion, 0.30 ns tree slew, 130 ps at typical on register clock pins) and
the latency per level.

Own clock-tree check at slow in func (the fourth pass's tree stage and routed
figures were read the same way):

.. list-table::
   :header-rows: 1

   * - Stage
     - Skew
     - Insertion
     - Worst tree slew
   * - fourth pass, tree stage (placement estimates)
     - 0.751 ns
     - 2.883 ns
     - 0.885 ns
   * - fourth pass, routed (final stage, the flow's extraction)
     - 0.591 ns
     - 2.499 ns
     - 0.337 ns
   * - fourth pass, after the ECO rounds (sign-off's extraction)
     - 0.600 ns
     - 2.514 ns
     - 0.350 ns
   * - fifth pass, tree stage (placement estimates)
     - 0.751 ns
     - 2.883 ns
     - 0.885 ns
   * - fifth pass, routed (final stage, the flow's extraction)
     - 0.490 ns
     - 2.408 ns
     - 0.277 ns
   * - fifth pass, after the ECO rounds (sign-off's extraction)
     - 0.584 ns
     - 2.505 ns
     - 0.361 ns at u_cg_lane_s.u_cell/CLK (fails)
   * - budget
     - 0.6 ns
     - 2.7 ns
     - 0.35 ns

The routed tree met the new targets: 0.490 ns of skew against 0.50, 0.277 ns of slew
against 0.30, and 2.408 ns of insertion against 2.55. The ECO rounds took most of
that back. Their re-routes of the street trunk and of twelve to fourteen double-width
nets put 0.361 ns of slew on lane S's root gate and made a lane 2 register the latest
(2.505 ns, 0.584 ns of skew), so the own check fails on that slew and on the trunk
rule. At the fast corner the tree passes (0.313 ns skew, 0.253 ns slew, 1.172 ns).
With the derates the latest arrival is 2.758 ns at slow and 1.283 ns at fast.

The tree stage's figures are placement estimates. They do not see the double width,
so they equal the fourth pass's, and they read about 0.26 ns more skew and 0.6 ns
more slew than the routed tree. At typical, sign-off's worst register clock pin is
128.6 ps (clock_slew_ps), against 159 ps in the fourth pass.

Trunk wires through the ECO
---------------------------

Double-width clock nets open in an ECO round because the detailed router reads a
routed double-width segment back at the default width. Each jog then shows as a
spacing violation of the net with itself, and the router's repair iterations rip the
net up and route it again at the default width, partly on Metal3, or leave it open
without a report. Neither dont_touch nor the FIXED wire type keeps the router off it.
With 32 more nets under the rule, 14 clock nets opened in the first round of this
pass and 12 in the second, against 3 trunk nets in the fourth pass::

    eco: open clock nets, round 1: 14 clknet_7_90__leaf_clk_ratio_regs ... clk_front clk_trunk
    eco: open clock nets, round 2: 0
    eco2: open clock nets, round 1: 12 clknet_7_90__leaf_clk_ratio_regs ... clk_front clk_trunk
    eco2: open clock nets, round 2: 0

We tried holding every routed clock net out of the router: while the router runs,
the net is a special net without pins whose special wires are its own shapes, and
afterwards it gets its pins, guides and wire back. In a trial round on this pass's
placement the main route kept all 1,945 clock nets, and left a Metal2 short between
a leaf clock net (clknet_leaf_39__084032_) and a signal net that the router could
not clear against the fixed wire. Routing that clock net again after releasing it
stopped the router with DRT-0218 (guide not connected to design), first on the guides
set back on the released net, and then, with new guides from an incremental global
route, on the held clock nets themselves. The hold was withdrawn, and the rounds
route open clock nets again as the fourth pass did.

After this run a separate trial on the fourth pass's routed layout, without the
double width on long nets, found the cause of that stop. In the installed OpenROAD a
second detailed_route in one session keeps the database view of its first run, and
only pin_access reads it again. With pin_access after every hold and release, with
the held nets' pins disconnected and their guides set aside, and with each special
box cut back by half its width at both ends (the router grows it by that much), both
rounds finished with 0 router violations and 0 open nets. All nine trunk nets kept
exactly their routed shapes and guides, and the own check passed (skew 0.588 ns,
slew 0.337 ns, insertion 2.497 ns, on each round's own extraction). Each pin_access
costs about 3.8 minutes, so a round takes about 15 minutes longer. Even
detailed_route alone on the routed database, with no change, flags 22 spacing
violations between the centre strips of the trunk's jogs, which the design rule
check does not report. This version was not in the run of record and has not run
with the double width on long nets; it is the next step.

The re-routes matter beyond the trunk rule. In the first round they moved the ratio
unit's clock enough that hold from ratio_i to lane 1's request registers fell from
the round's +0.050 ns to -0.223 ns at fast once extracted. The second round repaired
that from the extracted layout and ended at +0.049 ns, because its own re-routes of
the same nets came out close to the first round's. That agreement is not designed in.
Two attempts at keeping the trunk's wires have failed in a whole run (routing open
nets again in the third and fourth passes, and the hold here). The hold with the
fixes above is the next one.

Setup with margin, hold kept
----------------------------

Each ECO round now repairs hold to 0.05 ns and setup to 0.10 ns, and its hold repair
keeps 0.10 ns of setup (repair_timing -hold -setup_margin). The margins come from the
fourth pass, where the routed result fell up to 0.029 ns of hold and 0.060 ns of
setup below a round's own view. A round also times every net that it changes on its
placement estimate, while routed nets keep the extracted parasitics; before, a
changed net had no wire at all in the round's view. On the fourth pass's routed
layout one round with these settings added 150 cells where the 0.15 ns margin had
added 2,925 (83 hold buffers in func, and 2 on scan_en that met all 663 SCE endpoints
in shift), and its view and routed result agreed within 0.021 ns of hold and 0.008 ns
of setup.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own report, slow setup and fast hold)
     - Fourth pass
     - Fifth pass
   * - routed, before the ECO rounds
     - +0.289 ns, +0.015 ns
     - +0.451 ns, +0.016 ns
   * - first round, its own view before routing
     - not recorded
     - +0.219 ns, +0.050 ns
   * - first round, extracted
     - -0.046 ns, +0.121 ns; 2,925 cells added
     - +0.272 ns, -0.223 ns; 122 cells added
   * - second round, its own view before routing
     - not recorded
     - +0.272 ns, +0.050 ns
   * - second round, extracted
     - -0.060 ns, +0.146 ns; 35 cells added
     - +0.281 ns, +0.049 ns; 148 cells added
   * - sign-off
     - -0.060 ns, +0.146 ns
     - +0.281 ns, +0.049 ns

The first round's hold miss after extraction is the clock re-routes described under
Trunk wires, not the repair's view of the data paths: the round's view said +0.050 ns,
and the second round, which starts from the first round's extraction, closed it.

Setup after routing is +0.451 ns here, so lane 2's E4 to E5 stage is not re-timed
and the RTL is unchanged.

Data slew after the antenna rounds
----------------------------------

Of the fourth pass's 41 pins, 31 were on lane 1's read data (lane1_rdata, from its
E2 register to the readout's mux 460 um away), which detours round the SRAM rows:
0.27 pF of routed wire on nets that repair_design sizes by their Steiner trees. They
were over the limit from routing on, and no round fixed them. The other 10 were on one
net driven by a buf_1 that the second round's repair_design placed without any wire
in its view, with three antenna diodes at the far end. A round now estimates the nets
that it changes (above), and after repair_design it gives every signal net still over
the slew or capacitance limit on the extracted parasitics a buf_8 beside its driver
for the loads more than 100 um away (repair_long_nets in flow/backend.tcl). A
wire-length limit in the placement repair was not added, since these nets were short
by their Steiner trees. The flow's own report after each round lists no slew,
capacitance or fanout violation other than fanout counted on antenna diodes, which
sign-off leaves out.

Unit placement
--------------

No placement regions are used, because the installed global placer diverges
(GPL-0304) with any region. The floorplan check now reports each unit's share inside
its planned region (scripts/check_floorplan.tcl, lines unit_share and unit_spread),
and the plan's Unit placement section describes what holds the units instead, with
this pass's figures. On the final database::

    unit_share    u_ratio_unit  west  cells 24045 (321911 um2), 77.2% inside, 74.7% of area;
                                      registers 1492 (94929 um2), 64.3% inside, 64.2% of area
    unit_spread   u_ratio_unit  ... registers box 28 221 1424 1378 um, 10-90% span 959 x 866 um
    unit_share    u_lane1       channel_n ... registers 1148 (73197 um2), 100.0% inside
    unit_share    u_lane2       channel_s ... registers 1148 (73102 um2), 100.0% inside

The lanes stay in their channels, because the placement stage moves their registers
there. The ratio unit is spread across the die: a third of its registers lie in the
channels, among them the 144 index, valid and low-reference shift registers in
channel S near the input gate's counters and the lanes' request registers, the
reciprocal control (about 200 registers) and the output stage in channel N beside
lane 1's request registers. Room is not the cause, since standard cells fill 35.8% of
the west region. The pull comes from the unit's connections to the lanes' request
registers near the street and to the input gate's counters in channel S. It was not
pulled together in this pass. The candidates are moving the ratio unit's registers
that lie outside the west region into it after placement, as is done for the lanes,
with an incremental global placement after it so that their logic follows; an
earlier trial that moved whole units by scaling their placement lost 19.7 ns of
placed setup, so this needs a pass of its own. The double width on long tree nets
(above) deals with the spread's effect on the tree.

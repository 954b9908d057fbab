# Rainy-AVG

Rainy-AVG is the pulsed S-parameter averaging engine of a network analyzer's
receiver ASIC. Three AXI4-Stream receivers (reference a, test b1 and b2) feed an
input gate, a ratio unit forms b1/a and b2/a for every time bin of every pulse, an
outlier test compares each ratio with its accumulator's running mean, and the
accepted ratios are added into 64-bit words held in eight 512x64 SRAMs. A readout
sequencer streams and clears the words over a 64-bit AXI4-Stream, and APB registers
set the sweep. The block is one flat level, `rainy_avg`, on IHP SG13G2 at 115 MHz,
closed under long-life rules.

![final layout of the fifth pass (release 1.0): SRAMs, each unit's cells in its own colour, and the clock trunk in white](runs/layout.png)

The picture is the final database of the fifth pass, release 1.0
(`make layout-picture`). Logic cells are coloured by the unit whose registers they
drive, and routing is hidden.

**Release 1.0 passes sign-off.** The whole sign-off run of record of release 1.0
(the fifth pass, runs/fifth_pass.rst) built the block from an empty build folder
with `make signoff` and ended in

    SIGNOFF PASS rainy_avg: 28 passed; not applicable: lock, frozen, rebuilt, levels,
    faults, record

and the `--release` run on the same build ended in

    SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults

One of the project's own checks fails on release 1.0: the clock tree check
(scripts/check_clock_tree.tcl) finds Metal2 and Metal3 wire on the street trunk
(191.8 um of Metal2 and 40.3 um of Metal3 at 0.2 um), where its ECO rounds routed
clock nets again, and 0.361 ns of slew at slow on lane S's root gate against
0.35 ns.

**The flow on this commit does not pass sign-off yet.** Its ECO rounds now hold every
routed clock net out of the router and compare the clock wires, and the trunk gets
antenna diodes before routing. Its whole run (the sixth pass, runs/sixth_pass.rst,
flow at commit af406c3) kept all 41 trunk and long clock nets through both rounds,
and every own check passes on it, the clock tree check included. But sign-off ended in

    SIGNOFF FAIL rainy_avg (not signed off): 27 passed; failed: routing, drc; not
    applicable: frozen, rebuilt, levels, faults, record

on one spot: a router patch of a held leaf clock net that the hold did not carry, and
a signal wire routed 0.125 um from it (Metal2 needs 0.21 um). There is no release
1.1. Both misses stand in `signoff/pending` with their cause.

## Targets and results

The release column is the fifth pass (runs/fifth_pass.rst, flow at commit b6878ba),
unless the row names another run; the sixth pass column is the whole run of this
commit's flow (runs/sixth_pass.rst, flow at commit af406c3), from the same checks.
"Own check" is a project script that sign-off does not replace.

| Target | Required | Release 1.0 (fifth pass) | Sixth pass (this flow, not released) | Run |
|---|---|---|---|---|
| throughput per receiver (rx_msps) | 57.5 Msample/s | 57.504 Msample/s | 57.504 Msample/s | sign-off bench, workload run |
| logic cells | at most 90,000 (plan about 45,000) | 44,999 | 44,999 | sign-off size |
| die area | 4.15 to 4.35 mm2 | 4.273 mm2 (2523.36 x 1693.44 um) | 4.273 mm2 | sign-off placement |
| setup, slow corner, OCV and 6% end-of-life derate | WNS >= 0 | +0.281 ns | +0.170 ns | sign-off slack |
| hold, every corner, func and shift | slack >= 0 | +0.049 ns (fast) | +0.046 ns (fast) | sign-off slack |
| flow against sign-off, same database | within 30 ps | within 1 ps (setup +0.281 ns, hold +0.173 ns slow and +0.049 ns fast in both) | within 1 ps (setup +0.170 ns, hold +0.129 ns slow and +0.046 ns fast in both) | runs/correlation.rst method, fifth pass's second ECO round |
| max transition, data | 0.75 ns | met, no pin over | met, worst 0.673 ns | sign-off electrical |
| capacitance and fanout | Liberty, SDC, fanout 8 | met | met | sign-off electrical |
| clock-pin slew at typical | 150 ps | 128.6 ps worst | 131.1 ps worst | sign-off clocks |
| port skew | 3% of the period or 0.5 ns | 0.311 ns | 0.284 ns | sign-off clocks |
| clock skew, insertion delay at slow, no derates | 0.6 ns, 2.7 ns | 0.584 ns, 2.505 ns (2.758 ns with the derates) | 0.538 ns, 2.462 ns (2.711 ns with the derates) | own check scripts/check_clock_tree.tcl |
| clock slew at every tree pin, slow | 0.35 ns | 0.361 ns at u_cg_lane_s.u_cell/CLK (open); 0.253 ns at fast | 0.295 ns at clkbuf_7_92__f_clk_ratio_regs/A; 0.244 ns at fast | own check scripts/check_clock_tree.tcl |
| clock trunks on Metal4 and Metal5, double width | all trunk nets | fails: 191.8 um of Metal2 and 40.3 um of Metal3 at 0.2 um on clk_trunk_street, from the ECO's re-routes (open) | pass; clk_trunk_street 17.28 um Metal3 at its pins, 851.88 um Metal4, 416.58 um Metal5, unchanged by the ECO rounds | own check scripts/check_clock_tree.tcl |
| idle over full-load power, standard cells | at most 15% | 9.5% (6.827 mW idle over 72.24 mW) | 9.4% (6.802 mW idle over 72.18 mW) | own check scripts/check_power_ratio.py, both at typical in func |
| power on the steady accumulation | reported | 78.5 mW (31.5 mW clock tree, 6.2 mW SRAMs) | 78.4 mW (31.5 mW clock tree, 6.2 mW SRAMs) | sign-off power |
| static IR drop | 2% per rail | 0.24% (2.90 mV) | 0.24% (2.89 mV) | sign-off ir |
| DC current density, half the LEF limits | every segment | worst 63% of the limit (VDD Metal1 rail) | worst 64% of the limit (VDD Metal1 rail) | own check scripts/check_current_density.py |
| utilization | about 52% | 52.2% | 52.1% | sign-off placement |
| floorplan: aspect, street, pin sides, layers | as planned | all pass; west region 625.92 um (70%), 280 pins on their sides, no signal above Metal5 | all pass | own check scripts/check_floorplan.tcl on eco2.odb |
| nothing on TopMetal2 | no shape | no shape on TopMetal2 | no shape on TopMetal2 | own check scripts/check_gds_layers.py |
| routing, antennas | no violation | none | routing fails: 2 Metal2 spacing markers at one spot; antennas met | sign-off routing and antenna |
| DRC, extra rules included, no waiver | clean | clean, 0 markers | fails: 2 M2.b markers at the same spot | sign-off drc |
| LVS | clean | clean | clean | sign-off lvs |
| equivalence, RTL against netlist | proved | proved | proved | sign-off equiv and rtl |
| gate-level simulation | every run on both netlists | passed | passed | sign-off gatesim |
| scan shift, every chain | all nine chains | 5,881 flops on 9 chains, each shifts its full length | 5,881 flops on 9 chains, each shifts its full length | own check scripts/run_scan_shift.sh on eco2.v |
| four-state run, no unknown control output | RTL and netlist | pass on both | pass on both | own check scripts/run_xprop.sh |
| RTL coverage | 90% lines and branches | 99.76% lines, 99.52% branches | 99.76% lines, 99.52% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | sign-off mutants |

## Status

The RTL is frozen at commit 9037b68 (doc/plan.rst, RTL freeze). An RTL change after
it needs a reason from a report, a review or a failing test, written in its run
record.

Six passes have gone to GDS. The runs table (runs/index.rst) and one record a class
say what each changed and gained: timing correlation (runs/correlation.rst),
outline and floorplan (runs/floorplan.rst), clock tree (runs/clock_tree.rst), setup
and hold (runs/setup_hold.rst), electrical rules (runs/electrical.rst), DRC
(runs/drc.rst) and function (runs/function.rst). The block is flat, so flat timing
across a hierarchy does not apply.

Closed in the sixth pass's flow (runs/sixth_pass.rst): every clock net keeps its
routed wires through the ECO rounds, and each round compares them and stops if one
changed; the own clock-tree check passes at every corner and mode (0.538 ns skew,
0.295 ns slew, 2.462 ns insertion at slow, within 0.002 ns of the routed tree); each
round's extracted hold and setup are within 0.004 ns and 0.022 ns of its own view;
no data pin ends above 0.70 ns (0.673 ns). Open:

| Item | Figure | Cause |
|---|---|---|
| routing and DRC, sixth pass (sign-off) | 2 Metal2 spacing markers (routing) and 2 M2.b markers (DRC) at (1343.04, 552.93) um | the hold builds a held clock net from its wire's segments and vias, without the router's patches; net9779 was routed 0.125 um from a Metal2 patch of clknet_3_1__leaf__084037_, where 0.21 um is needed. Holding the patches as well, or holding only the 41 nets with a non-default rule, is the next step; a trial of the second on this build passed every sign-off check but the record, which it was compared against release 1.0's (runs/sixth_pass.rst) |
| release 1.0's own clock-tree check | 191.8 um of Metal2 and 40.3 um of Metal3 on clk_trunk_street, 0.361 ns of slew at u_cg_lane_s.u_cell/CLK | the fifth pass's ECO rounds routed clock nets again; closed in the sixth pass's flow, not in a release |
| routed tree's skew target | 0.540 ns against the plan's 0.50 ns (budget 0.6 ns met) | the sixth pass's route with the trunk diodes; not traced |
| units held to regions | no fences; ratio unit's registers 64.3% in the west region | the installed placer diverges with regions (GPL-0304); doc/plan.rst, Unit placement |

## Release

Release 1.0 is the fifth pass's build: its flow ran from commit b6878ba, and its
release run from commit 4bf5912, which adds only runs/signoff.csv. Both runs judged
the same build (runs/fifth_pass.rst). Release 1.0 builds again from its own commit;
this commit's flow builds the sixth pass, which is not a release.

| Release | Commit | Whole run | Release run | What changed |
|---|---|---|---|---|
| 1.0 | b6878ba (flow), 4bf5912 (release run), ef395b3 (records) | SIGNOFF PASS rainy_avg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record | SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults | first release; own clock-tree check open |
| none (sixth pass) | af406c3 (flow) | SIGNOFF FAIL rainy_avg (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, rebuilt, levels, faults, record | not run | clock nets held and compared in the ECO rounds, trunk diodes, 10% slew margin on routed nets; own checks all pass; one Metal2 spacing miss from the hold |

Release 1.0 has one open check: the own clock-tree check fails on the street trunk's
Metal2 and Metal3 wire and on 0.361 ns of tree slew at lane S's root gate. The release
holds the hand-off views below, built by `make handoff` from the release build at
slow, typical and fast, and the documents: the plan (doc/plan.rst), the interface
(doc/interface.rst), the design review (doc/design_review.rst), the integration notes
with the release's figures (doc/integration.rst), and the run records with the
recorded sign-off figures (runs/signoff.csv, now the sixth pass's; release 1.0's are
in its commit 4bf5912) and the integration excerpts of release 1.0
(runs/integration/).

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the plan: units, pipeline, memories, floorplan, clocking, derived sizes and margins |
| doc/interface.rst | everything seen at the ports and registers, the reference for the testbench and the model |
| doc/design_review.rst | the review of the plan, its fixes and what covers each |
| doc/integration.rst | placing the block on the chip: pins, clocks, resets, scan, power and the hand-off views |
| runs/ | the run table, a record of each run that decided something, the recorded sign-off figures (runs/signoff.csv) and the integration excerpts of the run of record (runs/integration/) |

## Building

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`PDK_ROOT`). `build/`
holds every result and can be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement and repair with the floorplan check, a scan shift through every chain, and `signoff run --early` on the placed database |
| `make platform` | the long-life copy of the platform (technology LEF with halved DC current limits) |
| `make synth`, `make floorplan` ... `make repair` | one flow stage each, from the database of the stage before |
| `make cts`, `make grt`, `make drt`, `make final`, `make eco`, `make eco2`, `make gds` | the back end, each from the stage before; global routing puts antenna diodes at the trunk's input pins; the two ECO rounds repair electrical rules, setup and hold in both modes and antennas on the routed database, with every routed clock net held out of their router and compared at the end |
| `make compare-clock-wires CLOCK_WIRES_BEFORE=final CLOCK_WIRES_AFTER=eco` | the ECO rounds' comparison of clock wires between two saved databases, in build/rainy_avg/reports |
| `make signoff` | builds to GDS, runs the whole sign-off with `--record` (runs/signoff.csv) and the project's own checks (`make own-checks`); on 12 threads, summed from the sixth pass's stages: 28 minutes to the routed database, 25 and 10 for the ECO rounds, about 40 for sign-off (36 of them DRC) and 7 for the own checks |
| `make layout-picture` | the README's picture, runs/layout.png, from the final database |
| `make handoff` | the hand-off views below, in build/rainy_avg/handoff |
| `make integration-reports` | short excerpts for chip integration (timing, trunk layers, transition, skew, IR, current density) from `CHECKS_DB` and a whole sign-off run, in build/rainy_avg/reports/integration |
| `make model-test` | the reference model's tests |
| `make bench` | the testbench on the RTL through `signoff` |

Threads are pinned: `NUM_CORES` (default 8) and `FIRST_CORE` (default 0). Each stage
is redone when the hash of its inputs changes (build/rainy_avg/stamps), not for the
dates of its files, so a fresh checkout over a kept build redoes nothing.

### Hand-off views

`make handoff` writes the views of the final layout after the two ECO rounds (eco2.odb,
eco2.v, eco2.gds), one OpenROAD session a step. doc/integration.rst says how the chip
uses them.

| View | Files |
|---|---|
| layout | rainy_avg.gds, a copy of the GDS that sign-off judged |
| abstract | rainy_avg.lef: outline, pins, TopMetal1 supply straps, obstructions on Metal1 to Metal5 |
| netlists | rainy_avg.v (as judged, no fill) and rainy_avg_sim.v (no fill, decaps or antenna diodes) |
| constraints | rainy_avg_func.sdc and rainy_avg_shift.sdc, and rainy_avg_func_model.sdc that the timing models come from |
| timing models | rainy_avg_slow_1p08V_125C.lib, rainy_avg_typ_1p20V_25C.lib, rainy_avg_fast_1p32V_m40C.lib, each written with its corner's libraries only and without derates |
| parasitics | one SPEF for each of the three corners, from one extraction scaled to max, nominal and min RC |

# Rainy-AVG

Rainy-AVG is the pulsed S-parameter averaging engine of a network analyzer's
receiver ASIC. Three AXI4-Stream receivers (reference a, test b1 and b2) feed an
input gate, a ratio unit forms b1/a and b2/a for every time bin of every pulse, an
outlier test compares each ratio with its accumulator's running mean, and the
accepted ratios are added into 64-bit words held in eight 512x64 SRAMs. A readout
sequencer streams and clears the words over a 64-bit AXI4-Stream, and APB registers
set the sweep. The block is one flat level, `rainy_avg`, on IHP SG13G2 at 115 MHz,
closed under long-life rules.

![final layout of the ninth pass (release 1.2): SRAMs, each unit's cells in its own colour, and the clock trunk in white](runs/layout.png)

The picture is the final database of the ninth pass, release 1.2
(`make layout-picture`). Logic cells are coloured by the unit whose registers they
drive, and routing is hidden.

**Release 1.2 passes sign-off and is the release.** Its whole sign-off run of record
(the ninth pass, runs/ninth_pass.rst, flow at commit e7b80cb) ended in

    SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults,
    record

and its `--release` run on the same build in

    SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks pass on it except the clock trunk's layers, which the
clock-tree check now judges strictly: 30 pieces of trunk wire off Metal4 and Metal5
lie more than 0.6 um from a pin (signoff/pending, row clock_tree). Release 1.1 fails
the same check with 28 pieces.

Release 1.2 keeps the eighth pass's clock tree, which takes 9.7 mW at typical on the
steady accumulation instead of release 1.1's 31.5 mW, in an outline sized for it:
2486.40 x 1666.98 um (4.145 mm2) instead of 2523.36 x 1693.44 um (4.273 mm2), at
52.0% utilization. The outline and every pin position changed from release 1.1
(doc/integration.rst). Antennas are repaired at detailed routing before any clock
wire is held, and setup after the ECO rounds is +0.390 ns.

## Targets and results

The release 1.1 column is the seventh pass (runs/seventh_pass.rst, flow at commit
c814166), and the release 1.2 column the ninth pass (runs/ninth_pass.rst, flow at
commit e7b80cb). Each is from its whole sign-off run and the project's own checks on
the same build. "Own check" is a project script that sign-off does not replace.

| Target | Required | Release 1.1 (seventh pass) | Release 1.2 (ninth pass) | Run |
|---|---|---|---|---|
| throughput per receiver (rx_msps) | 57.5 Msample/s | 57.504 Msample/s | 57.504 Msample/s | sign-off bench, workload run |
| logic cells | at most 90,000 (plan about 45,000) | 44,999 | 44,999 | sign-off size |
| die area | 4.05 to 4.30 mm2 | 4.273 mm2 (2523.36 x 1693.44 um) | 4.145 mm2 (2486.40 x 1666.98 um) | sign-off placement |
| setup, slow corner, OCV and 6% end-of-life derate | WNS >= 0 | +0.170 ns | +0.390 ns | sign-off slack |
| hold, every corner, func and shift | slack >= 0 | +0.046 ns (fast) | +0.050 ns (fast) | sign-off slack |
| flow against sign-off, same database | within 30 ps | within 1 ps (setup +0.170 ns, hold +0.130 ns slow and +0.046 ns fast in both) | within 1 ps (setup +0.390 ns, hold +0.123 ns slow and +0.050 ns fast in both) | runs/correlation.rst method, second ECO round |
| max transition, data | 0.75 ns | met, worst 0.673 ns | met, worst 0.671 ns | sign-off electrical |
| capacitance and fanout | Liberty, SDC, fanout 8 | met | met | sign-off electrical |
| clock-pin slew at typical | 150 ps | 131.1 ps worst | 106.6 ps worst | sign-off clocks |
| port skew | 3% of the period or 0.5 ns | 0.283 ns | 0.238 ns | sign-off clocks |
| clock skew, insertion delay at slow, no derates | 0.6 ns, 2.7 ns | 0.537 ns, 2.461 ns (2.710 ns with the derates) | 0.494 ns, 2.479 ns (2.730 ns with the derates) | own check scripts/check_clock_tree.tcl |
| clock slew at every tree pin, slow | 0.35 ns | 0.295 ns at clkbuf_7_92__f_clk_ratio_regs/A; 0.244 ns at fast | 0.344 ns at clk_ratio_regs_l0_155_buf/A; 0.254 ns at fast | own check scripts/check_clock_tree.tcl |
| SRAM clock no later than its capture registers | A_CLK first | failed: u_lane2.u_bank1.u_sram/A_CLK 0.161 ns after the earliest of its 64 (found later) | every A_CLK at least 0.157 ns ahead at slow, 0.065 ns at fast | own check scripts/check_clock_tree.tcl |
| clock trunks on Metal4 and Metal5, double width | all trunk nets | passed the check as it was (3 um of a pin); 28 pieces fail it at 0.6 um | **failed**: 30 pieces off Metal4 and Metal5 more than 0.6 um from a pin (signoff/pending) | own check scripts/check_clock_tree.tcl |
| idle over full-load power, standard cells | at most 15% | 9.4% (6.802 mW idle over 72.18 mW) | 7.1% (3.554 mW idle over 50.32 mW) | own check scripts/check_power_ratio.py, both at typical in func |
| power on the steady accumulation | reported | 78.4 mW (31.5 mW clock network, 6.2 mW SRAMs) | 56.6 mW (9.7 mW clock network, 6.2 mW SRAMs) | sign-off power; clock network by level from `make clock-power` |
| static IR drop | 2% per rail | 0.24% (2.89 mV) | 0.25% (3.04 mV) | sign-off ir |
| DC current density, half the LEF limits | every segment | worst 64% of the limit (VDD Metal1 rail) | worst 55% of the limit (VDD Metal1 rail) | own check scripts/check_current_density.py |
| utilization | about 52% | 52.1% | 52.0% | sign-off placement |
| floorplan: aspect, street, pin sides, layers | as planned | all pass | all pass; west region 600.00 um (70%), 280 pins on their sides, no signal above Metal5 | own check scripts/check_floorplan.tcl on eco2.odb |
| nothing on TopMetal2 | no shape | no shape on TopMetal2 | no shape on TopMetal2 | own check scripts/check_gds_layers.py |
| routing | no violation | none | none | sign-off routing |
| antennas | no violation | none | none | sign-off antenna |
| DRC, extra rules included, no waiver | clean | clean, 0 markers | clean, 0 markers over 862 rules | sign-off drc, whole run |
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

Nine passes have gone to GDS. The runs table (runs/index.rst) and one record a class
say what each changed and gained: timing correlation (runs/correlation.rst),
outline and floorplan (runs/floorplan.rst), clock tree (runs/clock_tree.rst), setup
and hold (runs/setup_hold.rst), electrical rules (runs/electrical.rst), DRC
(runs/drc.rst) and function (runs/function.rst). The block is flat, so flat timing
across a hierarchy does not apply.

The ninth pass (runs/ninth_pass.rst) sizes the outline from the eighth pass's growth
(19.6% in place of 28%), so the final layout is at 52.0%. The detailed-route stage
repairs antennas before any clock wire is held (14, 3, then 0 nets). Hold repair in
the ECO rounds keeps the setup target of 0.35 ns, setup repair there only sizes
cells, and setup came out at +0.390 ns. A register clock pin over the tree's slew
limit gets a leaf of its own in the rounds, which the first sign-off run of the pass
called for. The own clock-tree check now holds trunk pin access to 0.6 um, and the
rounds move the Metal3 runs they can. Open, for later jobs:

| Item | Figure | Cause |
|---|---|---|
| clock trunk off Metal4 and Metal5 (signoff/pending, clock_tree) | 30 pieces more than 0.6 um from a pin; release 1.1 has 28 | Metal3 links between two pins (root gate to its buf_16, 11.24 um; clk port to the root buffer, 14.50 um), Metal2 offsets at Metal1 pins, and three runs that another branch joins or another net blocks; the rounds move only runs that end in a stack |
| ratio unit spread | 41.0% of its registers in the west region (64.3% in release 1.1's outline), the rest in both channels | the placer pulls it towards the lanes; its tree's uncommon path costs setup on the worst paths; no fences (GPL-0304) |
| leaves across the macro rows | the tree stage put two channel-S registers in a channel-N leaf | leaf grouping by place ignores the macro rows; the ECO rounds now split such pins off by their slew |
| scan hops between clock gates | about half of the hold delay cells | chains are stitched by place only, and gate subtrees are balanced at slow |

## Release

Release 1.2 is the ninth pass's build: its flow ran from commit e7b80cb, and its
release run from commit cd6c3c9, which adds runs/signoff.csv from the whole run and
the clock_tree row in signoff/pending. Both runs judged the same build
(runs/ninth_pass.rst). Release 1.1 is the seventh pass's build (flow c814166, release
run 5383d8e). Each release builds again from its own commits.

| Release | Commit | Whole run | Release run | What changed |
|---|---|---|---|---|
| 1.0 | b6878ba (flow), 4bf5912 (release run), ef395b3 (records) | SIGNOFF PASS rainy_avg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record | SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults | first release; own clock-tree check failed (trunk re-routed by the ECO rounds) |
| none (sixth pass) | af406c3 (flow) | SIGNOFF FAIL rainy_avg (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, rebuilt, levels, faults, record | not run | every clock net held and compared in the ECO rounds, trunk diodes, 10% slew margin on routed nets; one Metal2 spacing miss from the hold |
| 1.1 | c814166 (flow), 661254b (sign-off), 5383d8e (release run) | SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record | SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults | only the 41 rule nets held, leaf clock nets routed with their patches; the comparison lists changed leaf nets; every own check passes |
| none (eighth pass) | 6c344c4 (flow) | SIGNOFF FAIL rainy_avg (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record | not run | the tree built by the tree stage for power (9.7 mW against 31.5 mW), SRAM subtrees, ECO fanout without diodes, trunk via stacks moved onto their pins; two double-width clock nets over the antenna rule |
| 1.2 | e7b80cb (flow), cd6c3c9 (release run) | SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record | SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults | outline at 52% for the smaller tree (4.145 mm2), antennas repaired before any wire is held, hold repair keeping the setup target, sizing-only setup repair, clock leaves split by slew; own clock-tree check fails on the trunk's layers at 0.6 um (listed) |

Release 1.2 holds the hand-off views below, built by `make handoff` from the release
build at slow, typical and fast, and the documents: the plan (doc/plan.rst), the
interface (doc/interface.rst), the design review (doc/design_review.rst), the
integration notes with the release's figures (doc/integration.rst), and the run
records with the recorded sign-off figures (runs/signoff.csv) and the integration
excerpts of the release build (runs/integration/).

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
| `make ci` | the test command: lock, model tests, the crossing test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement and repair with the floorplan check, a scan shift through every chain, and `signoff run --early` on the placed database |
| `make platform` | the long-life copy of the platform (technology LEF with halved DC current limits) |
| `make synth`, `make floorplan` ... `make repair` | one flow stage each, from the database of the stage before |
| `make cts`, `make grt`, `make drt`, `make final`, `make eco`, `make eco2`, `make gds` | the back end, each from the stage before; global routing puts antenna diodes at the trunk's input pins; the two ECO rounds repair electrical rules, setup and hold in both modes and antennas on the routed database, with the clock nets that carry a non-default rule held out of their router and every clock net compared at the end |
| `make compare-clock-wires CLOCK_WIRES_BEFORE=final CLOCK_WIRES_AFTER=eco` | the ECO rounds' comparison of clock wires between two saved databases, in build/rainy_avg/reports |
| `make setup-paths SETUP_PATHS_EARLIER=final SETUP_PATHS_LATER=eco2` | the 20 worst setup paths of the later database timed on the earlier one, with the cells added, resized or moved on them, in build/rainy_avg/reports |
| `make signoff` | builds to GDS, runs the whole sign-off with `--record` (runs/signoff.csv) and the project's own checks (`make own-checks`); on 12 threads, from the ninth pass: about 56 minutes to the routed database, 21 and 12 for the ECO rounds, about 45 for sign-off (40 of them DRC) and 6 for the own checks |
| `make layout-picture` | the README's picture, runs/layout.png, from the final database |
| `make handoff` | the hand-off views below, in build/rainy_avg/handoff |
| `make integration-reports` | short excerpts for chip integration (timing, trunk layers, transition, skew, IR, current density) from `CHECKS_DB` and a whole sign-off run, in build/rainy_avg/reports/integration |
| `make clock-power` | the clock network's power at typical by tree level, with the floor of the clock pins, from a sign-off run's layout, typical extraction and workload activity (`CLOCK_POWER_RUN`), in build/rainy_avg/reports/clock_power |
| `make input-slack` | the worst setup and hold paths from the inputs at slow in func, with the long-life derates and without, for the integration notes |
| `make model-test` | the reference model's tests |
| `make crossing-test` | resets with a spread arrival at the command and status crossings, and apb_presetn after one to three commands with clk's view of it late, in Icarus on the RTL, in about twenty seconds |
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

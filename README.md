# Rainy-AVG

Rainy-AVG is the pulsed S-parameter averaging engine of a network analyzer's
receiver ASIC. Three AXI4-Stream receivers (reference a, test b1 and b2) feed an
input gate, a ratio unit forms b1/a and b2/a for every time bin of every pulse, an
outlier test compares each ratio with its accumulator's running mean, and the
accepted ratios are added into 64-bit words held in eight 512x64 SRAMs. A readout
sequencer streams and clears the words over a 64-bit AXI4-Stream, and APB registers
set the sweep. The block is one flat level, `rainy_avg`, on IHP SG13G2 at 115 MHz,
closed under long-life rules.

![final layout of the eleventh pass: SRAMs, each unit's cells in its own colour, and the clock trunk in white](runs/layout.png)

The picture is the final database of the eleventh pass
(`make layout-picture`). Logic cells are coloured by the unit whose registers they
drive, and routing is hidden.

**Release 1.3, the eleventh pass, is signed off, with one own-check miss listed.** It
lays the tenth pass's RTL out again (runs/eleventh_pass.rst). Its whole sign-off run of
record, on the build of the flow at commit 01c9122, ended in

    SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults,
    record

The tree stage keeps every leaf and tree net within one of the floorplan's zones, so
that no clock net below a branch head crosses a macro row, and the ECO rounds take
stages off balance chains that routing made late. The project's own clock-tree check
passes skew and insertion delay at slow in both modes on sign-off's extraction
(0.442 ns and 2.367 ns, against 0.891 ns and 2.802 ns on the tenth pass), and fails
only on the trunk's layers: 30 pieces of trunk wire off Metal4 and Metal5 more than
0.6 um from a pin, as many as release 1.2 had (signoff/pending). Every other own
check passes. The release run on the same build gave SIGNOFF PASS (30 passed).

The tenth pass mends three faults of release 1.2's RTL. The three receiver streams now
transfer together into 8-deep FIFOs, so a discard of the FIFOs by rst_n or at START
keeps the streams level and every bin pairs the beats of one pulse, and the gate
acts only in a slot with a beat at every head, so a gap in one stream no longer
drives the streams apart. The command copy and the status holding register at the
crossings have no reset, so a reset of one domain cannot tear what the other domain
samples. The shift constraints now time hold on the crossings between clk and
apb_pclk, which the flow repairs. The outline grew with the FIFOs to 2510.88 x
1685.88 um (4.233 mm2), and every pin moved (doc/integration.rst). The tests that
show each fault fail on release 1.2's RTL and pass on the tenth pass's
(runs/tenth_pass.rst).

## Targets and results

The release 1.2 column is the ninth pass (runs/ninth_pass.rst, flow at commit
e7b80cb), and the last column the eleventh pass (runs/eleventh_pass.rst, flow at
commit 01c9122). Each is from its whole sign-off run and the project's own checks on
the same build. "Own check" is a project script that sign-off does not replace.

| Target | Required | Release 1.2 (ninth pass) | Release 1.3 (eleventh pass) | Run |
| --- | --- | --- | --- | --- |
| throughput per receiver (rx_msps) | 57.5 Msample/s | 57.504 Msample/s | 57.504 Msample/s | sign-off bench, workload run |
| logic cells | at most 90,000 (plan about 45,000) | 44,999 | 46,235 | sign-off size |
| die area | 4.05 to 4.30 mm2 | 4.145 mm2 (2486.40 x 1666.98 um) | 4.233 mm2 (2510.88 x 1685.88 um) | sign-off placement |
| setup, slow corner, OCV and 6% end-of-life derate | WNS >= 0 | +0.390 ns | +0.193 ns (rx_b2_tvalid to rx_a_tready; +0.314 ns between registers) | sign-off slack |
| hold, every corner, func and shift | slack >= 0 | +0.050 ns (fast) | +0.042 ns (fast); shift times the crossings between the clocks, worst crossing +0.050 ns at fast (`make crossing-hold`) | sign-off slack |
| flow against sign-off, same database | within 30 ps | within 1 ps (setup +0.390 ns, hold +0.123 ns slow and +0.050 ns fast in both) | the same to 1 ps (setup +0.193 ns, hold +0.138 ns slow and +0.042 ns fast in both, flow's summary of the second ECO round against sign-off's slack) | runs/correlation.rst method, second ECO round |
| max transition, data | 0.75 ns | met, worst 0.671 ns | met, worst 0.673 ns | sign-off electrical |
| capacitance and fanout | Liberty, SDC, fanout 8 | met | met | sign-off electrical |
| clock-pin slew at typical | 150 ps | 106.6 ps worst | 114.9 ps worst | sign-off clocks |
| port skew | 3% of the period or 0.5 ns | 0.238 ns | 0.199 ns (func, slow) | sign-off clocks |
| clock skew, insertion delay at slow, no derates | 0.6 ns, 2.7 ns | 0.494 ns, 2.479 ns (2.730 ns with the derates) | 0.442 ns, 2.367 ns (2.621 ns with the derates) | own check scripts/check_clock_tree.tcl |
| clock slew at every tree pin, slow | 0.35 ns | 0.344 ns at clk_ratio_regs_l0_155_buf/A; 0.254 ns at fast | 0.196 ns at _085938__l1_4_buf/A; 0.119 ns at fast | own check scripts/check_clock_tree.tcl |
| SRAM clock no later than its capture registers | A_CLK first | every A_CLK at least 0.157 ns ahead at slow, 0.065 ns at fast | every A_CLK at least 0.157 ns ahead at slow, 0.066 ns at fast | own check scripts/check_clock_tree.tcl |
| clock trunks on Metal4 and Metal5, double width | all trunk nets | **failed**: 30 pieces off Metal4 and Metal5 more than 0.6 um from a pin (signoff/pending) | **failed**: 30 pieces off Metal4 and Metal5 more than 0.6 um from a pin (signoff/pending) | own check scripts/check_clock_tree.tcl |
| idle over full-load power, standard cells | at most 15% | 7.1% (3.554 mW idle over 50.32 mW) | 9.8% (5.041 mW idle over 51.57 mW) | own check scripts/check_power_ratio.py, both at typical in func |
| power on the steady accumulation | reported | 56.6 mW (9.7 mW clock network, 6.2 mW SRAMs) | 57.8 mW (10.2 mW clock network, 6.2 mW SRAMs) | sign-off power; clock network by level from `make clock-power` |
| static IR drop | 2% per rail | 0.25% (3.04 mV) | 0.15% (1.79 mV) | sign-off ir |
| DC current density, half the LEF limits | every segment | worst 55% of the limit (VDD Metal1 rail) | worst 38% of the limit (VDD Metal1 rail) | own check scripts/check_current_density.py |
| utilization | about 52% | 52.0% | 52.0% | sign-off placement |
| floorplan: aspect, street, pin sides, layers | as planned | all pass; west region 600.00 um (70%), 280 pins on their sides, no signal above Metal5 | all pass; west region 616.80 um (70%), 280 pins on their sides, no signal above Metal5 | own check scripts/check_floorplan.tcl on eco2.odb |
| nothing on TopMetal2 | no shape | no shape on TopMetal2 | no shape on TopMetal2 | own check scripts/check_gds_layers.py |
| routing | no violation | none | none | sign-off routing |
| antennas | no violation | none | none | sign-off antenna |
| DRC, extra rules included, no waiver | clean | clean, 0 markers over 862 rules | clean, 0 markers over 862 rules | sign-off drc, whole run |
| LVS | clean | clean | clean | sign-off lvs |
| equivalence, RTL against netlist | proved | proved | proved | sign-off equiv and rtl |
| gate-level simulation | every run on both netlists | passed | passed | sign-off gatesim |
| scan shift, every chain | all nine chains | 5,881 flops on 9 chains, each shifts its full length | 6,375 flops on 9 chains, each shifts its full length | own check scripts/run_scan_shift.sh on eco2.v |
| four-state run, no unknown control output | RTL and netlist | pass on both | pass on both | own check scripts/run_xprop.sh |
| RTL coverage | 90% lines and branches | 99.76% lines, 99.52% branches | 99.76% lines, 99.53% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | 29 of 30, 18 of 20 | sign-off mutants |

## Status

The RTL was frozen at commit 9037b68 (doc/plan.rst, RTL freeze). An RTL change after
it needs a reason from a report, a review or a failing test, written in its run
record. The tenth pass's RTL changes give theirs in runs/tenth_pass.rst.

Eleven passes have gone to GDS. The runs table (runs/index.rst) and one record a class
say what each changed and gained: timing correlation (runs/correlation.rst),
outline and floorplan (runs/floorplan.rst), clock tree (runs/clock_tree.rst), setup
and hold (runs/setup_hold.rst), electrical rules (runs/electrical.rst), DRC
(runs/drc.rst) and function (runs/function.rst). The block is flat, so flat timing
across a hierarchy does not apply.

The tenth pass (runs/tenth_pass.rst) lays out the mended RTL. The streams transfer
together into 8-deep FIFOs, the crossings carry reset-free copies, and the shift
constraints time hold on the crossings between the clocks, which the tree stage
repaired (175 buffers, from -0.752 ns). A review of the change (doc/design_review.rst,
rows G1 to G6) found that an APB reset could repeat the last command once its copy
had no reset, and the copy now holds its request level. The detailed-route stage
reroutes the nets through a gcell that global routing left over, and the ECO rounds
hold register clock pins to the tree's 0.23 ns target at slow, which the first
sign-off run of the pass called for. The tenth pass missed the clock tree's skew and
insertion delay, because its ECO rounds split one leaf across the macro rows.

The eleventh pass (runs/eleventh_pass.rst) lays the same RTL out again with the tree
grouped by the floorplan's zones, buffers where a net's way round the macro rows meets
the spine, balance chains trimmed on the routed tree, and the held trunk's router
patches seen by the ECO rounds' router, and trunk via stacks moved onto their pins
wherever the stack's own Metal4 keeps the layer's spacing. Setup after the ECO rounds is +0.193 ns, on
the tvalid to tready path from the receivers' pins (+0.314 ns between registers),
below release 1.2's +0.390 ns and the rounds' 0.35 ns target.

The pending list (signoff/pending) lists the miss of the project's own clock-tree
check under the key clock_tree. Open, for later jobs:

| Item | Figure | Cause |
|---|---|---|
| clock trunk off Metal4 and Metal5 (own check) | 30 pieces more than 0.6 um from a pin on the eleventh pass (35 on the tenth pass, 30 on release 1.2) | Metal3 links between two pins (the root gates to their buf_16, the clk port to the root buffer), Metal2 offsets at Metal1 pins, three Metal3 runs that the move left in place (two where another net's Metal4 crosses the pin, one where Metal5 would come too close to clk_trunk_west) |
| setup below the ECO rounds' target | +0.193 ns against 0.35 ns | the rounds' setup repair only sizes cells; the tvalid to tready path runs pin to pin through the gate's logic |
| ratio unit spread | 45.0% of its registers in the west region (64.3% in release 1.1's outline), the rest in both channels | the placer pulls it towards the lanes; its tree's uncommon path sets the worst setup paths; no fences (GPL-0304) |
| scan hops between clock gates | about half of the hold delay cells | chains are stitched by place only, and gate subtrees are balanced at slow |
| global-route overflow after repair | one gcell one track over, cleared only by a reroute in a new session (tenth and eleventh passes) | not traced; the detailed-route stage reroutes the named nets |
| global-route setup estimate | -0.869 ns at the end of the eleventh pass's global-route stage, +0.169 ns once routed | after the stage's antenna repair one ratio-unit net's estimate took 0.33 pF round the macro rows; the ECO rounds buffer such nets where their way round meets the spine |
| rst_n near a clk edge | the sources can be left one beat apart (review row G4) | tready falls with rst_n asynchronously; the interface specification (Clocks and resets) requires rst_n from a register clocked by clk |
| mutants 27, 106, 110 | survive | each changes nothing that the specification rules on (data with res_tvalid 0, a redundant load enable, an earlier snapshot) |

## Release

Release 1.3 is the eleventh pass's build: its flow ran from commit 01c9122, the
whole sign-off run with `--record` on that build gave SIGNOFF PASS and wrote
runs/signoff.csv, and the release run on the same build, from a checkout of commit
df3cbd9, gave SIGNOFF PASS as well (runs/eleventh_pass.rst). An earlier build of the
pass, flow at 4580f55, also gave SIGNOFF PASS, with 32 trunk pieces, and is not a
release. The tenth pass's build (flow d01116f) is not a release, because the own
clock-tree check failed on its skew and insertion delay. Release 1.2 is the ninth
pass's build (flow e7b80cb, release run cd6c3c9). Each release builds again
from its own commits. The ECO scripts of earlier passes are the flow's own stages,
and none is left over from a release.

| Release | Commit | Whole run | Release run | What changed |
|---|---|---|---|---|
| 1.0 | b6878ba (flow), 4bf5912 (release run), ef395b3 (records) | SIGNOFF PASS rainy_avg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record | SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults | first release; own clock-tree check failed (trunk re-routed by the ECO rounds) |
| none (sixth pass) | af406c3 (flow) | SIGNOFF FAIL rainy_avg (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, rebuilt, levels, faults, record | not run | every clock net held and compared in the ECO rounds, trunk diodes, 10% slew margin on routed nets; one Metal2 spacing miss from the hold |
| 1.1 | c814166 (flow), 661254b (sign-off), 5383d8e (release run) | SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record | SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults | only the 41 rule nets held, leaf clock nets routed with their patches; the comparison lists changed leaf nets; every own check passes |
| none (eighth pass) | 6c344c4 (flow) | SIGNOFF FAIL rainy_avg (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record | not run | the tree built by the tree stage for power (9.7 mW against 31.5 mW), SRAM subtrees, ECO fanout without diodes, trunk via stacks moved onto their pins; two double-width clock nets over the antenna rule |
| 1.2 | e7b80cb (flow), cd6c3c9 (release run) | SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record | SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults | outline at 52% for the smaller tree (4.145 mm2), antennas repaired before any wire is held, hold repair keeping the setup target, sizing-only setup repair, clock leaves split by slew; own clock-tree check fails on the trunk's layers at 0.6 um (listed) |
| none (tenth pass) | d01116f (flow and sign-off run) | SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record | not run | streams that transfer together into 8-deep FIFOs, reset-free crossing copies with the command's request level, shift hold on the crossings, a leaf across the macro rows split by side; own clock-tree check fails on skew, insertion and the trunk's layers at slow (listed), so not signed off |
| none (eleventh pass) | 4580f55 (flow and sign-off run) | SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record | not run | the same RTL with the tree grouped by the floorplan's zones, buffers on nets round the macro rows, balance chains trimmed on the routed tree, the held trunk's router patches; own clock-tree check passes skew and insertion, fails on the trunk's layers (32 pieces, listed) |
| 1.3 (eleventh pass) | 01c9122 (flow and sign-off run), df3cbd9 (release run) | SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record | SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults | the tenth pass's RTL (streams that transfer together into 8-deep FIFOs, reset-free crossing copies, shift hold on the crossings) on a new outline of 4.233 mm2, the tree grouped by the floorplan's zones, balance chains trimmed on the routed tree, trunk stacks at pins judged by their real Metal4 at the layer's spacing; own clock-tree check passes skew and insertion, fails on the trunk's layers (30 pieces, listed) |

The repository holds the hand-off views below, built by `make handoff` from the
eleventh pass's build at slow, typical and fast, and the documents: the plan (doc/plan.rst),
the interface (doc/interface.rst), the design review (doc/design_review.rst), the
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
| `make signoff` | builds to GDS, runs the whole sign-off with `--record` (runs/signoff.csv) and the project's own checks (`make own-checks`); on 12 threads, from the ninth pass: about 56 minutes to the routed database, 21 and 12 for the ECO rounds, about 45 for sign-off (40 of them DRC) and 6 for the own checks; the eleventh pass: about 41 minutes to the routed database on 11 threads, 40 and 35 for the ECO rounds on 8, and on 11 about 36 for sign-off and 12 for the own checks |
| `make layout-picture` | the README's picture, runs/layout.png, from the final database |
| `make handoff` | the hand-off views below, in build/rainy_avg/handoff |
| `make integration-reports` | short excerpts for chip integration (timing, trunk layers, transition, skew, IR, current density) from `CHECKS_DB` and a whole sign-off run, in build/rainy_avg/reports/integration |
| `make clock-power` | the clock network's power at typical by tree level, with the floor of the clock pins, from a sign-off run's layout, typical extraction and workload activity (`CLOCK_POWER_RUN`), in build/rainy_avg/reports/clock_power |
| `make crossing-hold` | the worst hold path each way between clk and apb_pclk in shift at fast, from `CHECKS_DB` and a sign-off run's fast extraction, in build/checks/crossing_hold.rpt |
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

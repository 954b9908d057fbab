# Rainy-AVG

Rainy-AVG is the pulsed S-parameter averaging engine of a network analyzer's
receiver ASIC. Three AXI4-Stream receivers (reference a, test b1 and b2) feed an
input gate, a ratio unit forms b1/a and b2/a for every time bin of every pulse, an
outlier test compares each ratio with its accumulator's running mean, and the
accepted ratios are added into 64-bit words held in eight 512x64 SRAMs. A readout
sequencer streams and clears the words over a 64-bit AXI4-Stream, and APB registers
set the sweep. The block is one flat level, `rainy_avg`, on IHP SG13G2 at 115 MHz,
closed under long-life rules.

![routed layout of the fourth pass](runs/layout.png)

**The design is not signed off, and there is no release 1.0 yet.** The whole
sign-off run of record (the fourth pass: flow from commit 8e3ba87, sign-off settings
of commit 17e8935) ended in SIGNOFF FAIL, and a `--release` run on the same build
failed its bars on the same three items: setup at the slow corner by 0.060 ns, data
slew on 41 pins, and one register clock pin at 159 ps against 150 ps at typical. Every
other sign-off check passed, DRC with the extra rules and LVS included. Of the own
checks, the clock tree's skew and slew at slow sit on their limits and fail, and the
ECO's re-routes left short Metal3 pieces on three trunk nets. The open items stand in
`signoff/pending` and in runs/fourth_pass.rst.

## Targets and results

Figures are from the fourth pass (runs/fourth_pass.rst) unless the row names another
run. "Own check" is a project script that sign-off does not replace.

| Target | Required | Measured | Run |
|---|---|---|---|
| throughput per receiver (rx_msps) | 57.5 Msample/s | 57.504 Msample/s | sign-off bench, workload run |
| logic cells | at most 90,000 (plan about 45,000) | 44,999 | sign-off size |
| die area | 4.15 to 4.35 mm2 | 4.273 mm2 (2523.36 x 1693.44 um) | sign-off placement |
| setup, slow corner, OCV and 6% end-of-life derate | WNS >= 0 | -0.060 ns, 6 endpoints (open) | sign-off slack |
| hold, every corner, func and shift | slack >= 0 | +0.146 ns (fast) | sign-off slack |
| flow against sign-off, same database | within 30 ps | within 1 ps (setup and hold, slow and fast) | runs/correlation.rst |
| max transition, data | 0.75 ns | 1.163 ns worst, 41 pins over (open) | sign-off electrical |
| capacitance and fanout | Liberty, SDC, fanout 8 | met | sign-off electrical |
| clock-pin slew at typical | 150 ps | 159 ps on 1 of 5,881 pins (open) | sign-off clocks |
| clock skew, insertion delay, tree slew at slow | 0.6 ns, 2.7 ns, 0.35 ns | skew 0.600 ns and slew 0.350 ns on one buffer, both at the limit and failing; insertion 2.514 ns; fast corner met (open) | own check scripts/check_clock_tree.tcl |
| clock trunks on Metal4 and Metal5, double width | all trunk nets | fails: the ECO's re-routes of three trunk nets left 0.2 um Metal3 pieces, e.g. clk_trunk at (529.3, 844.9) um (open) | own check scripts/check_clock_tree.tcl |
| idle over full-load power, standard cells | at most 15% | 9.3% (6.841 mW idle over 73.34 mW) | own check scripts/check_power_ratio.py, both at typical in func |
| power on the steady accumulation | reported | 79.6 mW (31.6 mW clock tree, 6.2 mW SRAMs) | sign-off power |
| static IR drop | 2% per rail | 0.24% (2.92 mV) | sign-off ir |
| DC current density, half the LEF limits | every segment | worst 69% of the limit (VDD Metal1 rail) | own check scripts/check_current_density.py |
| utilization | about 52% | 53.2% | sign-off placement |
| floorplan: aspect, street, pin sides, layers | as planned | all pass; west region 625.92 um (70%), 280 pins on their sides, no signal above Metal5 | own check scripts/check_floorplan.tcl on eco2.odb |
| nothing on TopMetal2 | no shape | no shape on TopMetal2 | own check scripts/check_gds_layers.py |
| routing, antennas | no violation | none | sign-off routing and antenna |
| DRC, extra rules included, no waiver | clean | clean, 0 markers | sign-off drc |
| LVS | clean | clean | sign-off lvs |
| equivalence, RTL against netlist | proved | proved | sign-off equiv and rtl |
| gate-level simulation | every run on both netlists | passed | sign-off gatesim |
| scan shift, every chain | all nine chains | 5,881 flops on 9 chains (8 x 711 to 712 on clk, 187 on apb_pclk), each shifts its full length | own check scripts/run_scan_shift.sh on eco2.v |
| four-state run, no unknown control output | RTL and netlist | pass on both | own check scripts/run_xprop.sh |
| RTL coverage | 90% lines and branches | 99.76% lines, 99.52% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | sign-off mutants |

## Status

The RTL is frozen at commit 9037b68 (doc/plan.rst, RTL freeze). An RTL change after
it needs a reason from a report, a review or a failing test, written in its run
record.

Four passes have gone to GDS. The runs table (runs/index.rst) and one record a class
say what each changed and gained: timing correlation (runs/correlation.rst),
outline and floorplan (runs/floorplan.rst), clock tree (runs/clock_tree.rst), setup
and hold (runs/setup_hold.rst), electrical rules (runs/electrical.rst), DRC
(runs/drc.rst) and function (runs/function.rst). Units are not yet held to their
regions by fences, because the placer in the installed OpenROAD stops when given
regions (runs/floorplan.rst). The block is flat, so flat timing across a hierarchy
does not apply.

## Release

No release has been made. The release run gave

    SIGNOFF FAIL rainy_avg (not signed off): 25 passed; failed: slack, clocks,
    electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

on the fourth pass's build, with the three open items above (record failed there only
because that run was started before runs/signoff.csv existed). A release 1.0 needs
those three items and the clock tree's own-check misses closed and a new whole run.

The hand-off views of the fourth pass were built by `make handoff` (GDS, LEF, the
netlist and its simulation copy, func and shift SDC, and Liberty and SPEF at slow,
typical and fast) and the integration excerpts by `make integration-reports`
(runs/integration/). doc/integration.rst describes them for the chip.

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
| `make cts`, `make grt`, `make drt`, `make final`, `make eco`, `make eco2`, `make gds` | the back end, each from the stage before; the two ECO rounds repair electrical rules, setup and hold in both modes, antennas and open clock nets on the routed database |
| `make signoff` | builds to GDS, runs the whole sign-off with `--record` (runs/signoff.csv) and the project's own checks (`make own-checks`); about two and a half hours on 7 threads |
| `make handoff` | the hand-off views below, in build/rainy_avg/handoff |
| `make integration-reports` | short excerpts for chip integration (timing, trunk layers, transition, skew, IR, current density) from `CHECKS_DB` and a whole sign-off run, in build/rainy_avg/reports/integration |
| `make model-test` | the reference model's tests |
| `make bench` | the testbench on the RTL through `signoff` |

Threads are pinned: `NUM_CORES` (default 8) and `FIRST_CORE` (default 0).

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

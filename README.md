# Rainy-AVG

Rainy-AVG is the pulsed S-parameter averaging engine of a network analyzer's
receiver ASIC. Three AXI4-Stream receivers (reference a, test b1 and b2) feed an
input gate, a ratio unit forms b1/a and b2/a for every time bin of every pulse, an
outlier test compares each ratio with its accumulator's running mean, and the
accepted ratios are added into 64-bit words held in eight 512x64 SRAMs. A readout
sequencer streams and clears the words over a 64-bit AXI4-Stream, and APB registers
set the sweep. The block is one flat level, `rainy_avg`, on IHP SG13G2 at 115 MHz,
closed under long-life rules.

![routed layout](runs/layout.png)

**The design is not signed off.** `signoff` has not yet given SIGNOFF PASS on it,
and the open items stand in `signoff/pending`.

## Targets and results

Figures come from the runs named, which runs/ records. "Not measured" means no run
has produced the figure yet.

| Target | Required | Measured | Run |
|---|---|---|---|
| throughput per receiver (rx_msps) | 57.5 Msample/s | 57.504 Msample/s | `signoff --only bench`, workload run |
| synthesized logic cells | setting 64,000 (plan about 32,000) | 45,024 at DIV_BITS 16 | trial synthesis (runs/div_bits.rst) |
| placed timing before routing work | WNS >= -0.43 ns | -0.152 ns, ideal clocks | trial netlist (runs/trial_netlist.rst) |
| setup, slow corner, OCV and 6% end-of-life derate | WNS >= 0 | -0.213 ns, 15 endpoints (open) | sign-off timing, first full pass after the hold ECO |
| hold, slow and fast | slack >= 0 | met in func at every corner; -0.565 ns in shift, scan_en (open) | sign-off timing, first full pass after the hold ECO |
| max transition, data | 0.75 ns | 1.382 ns worst, 140 pins over (open) | sign-off electrical, first full pass |
| max transition, clock | 0.35 ns (150 ps at typical) | 0.822 ns slow; 684 ps typical (open) | scripts/check_clock_tree.tcl; sign-off clocks |
| clock skew and insertion delay | 0.6 ns, 2.7 ns | 0.954 ns, 2.840 ns at slow (open) | scripts/check_clock_tree.tcl, first full pass |
| clock trunks on Metal4 and Metal5, double width | all trunk nets | rule on all 7 trunk nets; 0.2 um Metal3 stubs at the root buffer (open) | scripts/check_clock_tree.tcl |
| idle power over full load, standard cells | at most 15% | 8.9% (4.10 mW over 45.85 mW) | scripts/check_power_ratio.py on sign-off power, first full pass |
| utilization | 52% | 53.5% final (open) | sign-off placement, first full pass |
| core aspect ratio | about 3:2 | 2452.80 x 1636.74 um (1.499) | floorplan check |
| pin sides | rx west, res and APB east | all 280 signal pins on their sides | floorplan check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | no signal wire above Metal5; no shape on TopMetal2 | sign-off routing; scripts/check_gds_layers.py |
| static IR drop | at most 2% per rail | 0.20% (2.45 mV) | sign-off ir, first full pass |
| DC current density, half the LEF limits | every segment | worst 55% of the limit (Metal1 rail) | scripts/check_current_density.py |
| routing, antennas | no violation | 0 router violations; 8 antenna nets over 200 after the ECO (open) | sign-off routing and antenna |
| LVS | clean | clean | sign-off lvs, first full pass |
| DRC | clean | main and well decks 0 markers before the ECO; extra rules not finished, no verdict (open) | sign-off drc, first full pass |
| equivalence, RTL against netlist | proved | proved (9 of 19,631 points on random cycles) | sign-off equiv and rtl |
| gate-level simulation | every run on both netlists | 22 of 22 | sign-off gatesim |
| scan shift, every chain | all nine chains | 5,740 flops on 9 chains, each shifts its full length | scripts/run_scan_shift.sh on final.v |
| four-state run, no unknown control output | RTL and netlist | pass on both | scripts/run_xprop.sh on final.v |
| RTL coverage | 90% lines and branches | 99.76% lines, 99.36% branches | `signoff --only coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 90% of 30 (27), 80% of 20 control (16) | `signoff --only mutants` |

## Status

The RTL is frozen at commit 9037b68 (doc/plan.rst, RTL freeze). An RTL change after
it needs a reason from a report, a review or a failing test, written in its run
record.

Closed: the specification and review record, the reference model, the RTL of
every unit at full size, the testbench (eleven runs, all passing), constraints
for func and shift, the flow through placement on the designed floorplan, which
`signoff run --early` accepts, and a first full pass to GDS with zero router
violations, clean LVS, proved equivalence, passing gate-level runs, and a scripted hold ECO that meets functional hold at every corner. Open, and
listed in `signoff/pending` with their figures: setup after routing, hold in shift,
data and clock slew, the clock tree's skew and insertion delay, eight antenna
nets and utilization. The sign-off checks of the first full
pass were run group by group (runs/first_signoff.rst), not as one whole run, so
no run has recorded runs/signoff.csv yet. The block is flat, so flat timing
across a hierarchy does not apply.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the plan: units, pipeline, memories, floorplan, clocking, derived sizes and margins |
| doc/interface.rst | everything seen at the ports and registers, the reference for the testbench and the model |
| doc/design_review.rst | the review of the plan, its fixes and what covers each |
| doc/integration.rst | placing the block on the chip: pins, clocks, resets, scan, power and the hand-off views |
| runs/ | the run table and a record of each run that decided something |

## Building

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`PDK_ROOT`). `build/`
holds every result and can be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, `signoff run --only lock,design,bench`, the flow through placement and repair with the floorplan check, and `signoff run --early` on the placed database |
| `make platform` | the long-life copy of the platform (technology LEF with halved DC current limits) |
| `make synth`, `make floorplan` ... `make repair` | one flow stage each, from the database of the stage before |
| `make cts`, `make grt`, `make drt`, `make final`, `make gds` | the back end, each from the stage before |
| `make signoff` | builds to GDS, runs the whole sign-off and the project's own checks (`make own-checks`); it takes hours |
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

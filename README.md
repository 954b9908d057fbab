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
| setup, slow corner, OCV and 6% end-of-life derate | WNS >= 0 | -0.152 ns placed, ideal clocks | trial netlist (runs/trial_netlist.rst) |
| placed timing before routing work | WNS >= -0.43 ns | -0.152 ns | trial netlist |
| SRAM read to capture register | slack >= 0 | +0.188 ns placed | scripts/report_sram_paths.tcl on the trial netlist |
| hold, slow and fast | slack >= 0 | not measured after repair | |
| max transition, data and clock | 0.75 ns, 0.35 ns | not measured on a routed layout | |
| clock skew and insertion delay | 0.6 ns, 2.7 ns | not measured on a routed layout | |
| clock trunks on Metal4 and Metal5, double width | all trunk nets | not measured on a routed layout | |
| idle power over full load, standard cells | at most 15% | not measured | |
| utilization | 52% | 51% placed | trial netlist |
| core aspect ratio | about 3:2 | 2452.80 x 1636.74 um (1.499) | trial netlist |
| pin sides | rx west, res and APB east | held by the floorplan check | `make check-floorplan` |
| signal layers | Metal1 to Metal5 | not measured on a routed layout | |
| static IR drop | at most 2% per rail | not measured | |
| RTL coverage | 90% lines and branches | 99.75% lines, 99.19% branches | `signoff --only coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 83.3% of 30 (open), control passes | `signoff --only mutants` |

## Status

Closed: the specification and review record, the reference model, the RTL of
every unit at full size, the testbench (eleven runs, all passing), constraints
for func and shift, and the flow through placement and repair on the designed
floorplan, which `signoff run --early` accepts (lock, sdc, constrained,
exceptions). Open: the mutant rate over all modules, and everything from the
clock tree on (tree, routing, GDS and a whole sign-off run), which stands in
`signoff/pending` as it is measured. The block is flat, so flat timing across a
hierarchy does not apply.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the plan: units, pipeline, memories, floorplan, clocking, derived sizes and margins |
| doc/interface.rst | everything seen at the ports and registers, the reference for the testbench and the model |
| doc/design_review.rst | the review of the plan, its fixes and what covers each |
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
| `make model-test` | the reference model's tests |
| `make bench` | the testbench on the RTL through `signoff` |

Threads are pinned: `NUM_CORES` (default 8) and `FIRST_CORE` (default 0).

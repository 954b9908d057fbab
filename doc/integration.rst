Rainy-AVG chip integration
==========================

Rainy-AVG is placed on the receiver ASIC as one flat hard block, ``rainy_avg``,
2510.88 um wide and 1685.88 um high (4.233 mm2), with a core of 2490.72 x
1663.20 um. It holds the eight 512x64 SRAMs and all of its logic. Signals are
routed on Metal1 to Metal5, the power grid uses Metal1, Metal5 and TopMetal1, and
the TopMetal1 straps are the block's supply pins. Nothing is drawn on TopMetal2,
which is left to the chip. The block runs on two asynchronous clocks, clk at
115 MHz for the streams and apb_pclk at 50 MHz for the register file, and is closed
under the long-life rules described below.

This document describes the eleventh pass's build. The tenth pass joined the three
receiver streams into one transfer, deepened the stream FIFOs to 8 entries, took the
resets off the crossings' command and status copies, and timed hold on the crossings
in shift. The eleventh pass lays the same RTL out again with a clock tree that stays
within the macro rows' zones. Its final database is eco2.odb after the two ECO
rounds, built with the flow at commit 01c9122, and its run of record is the whole
sign-off run on that database, which gave SIGNOFF PASS. The project's own clock-tree
check passes skew and insertion delay on it and fails on the trunk's layers, which
the pending list carries (see Open items). It is release 1.3: the release run on the
same build, from commit df3cbd9, gave SIGNOFF PASS. The
eleventh pass's flow made the same databases as the tenth pass's up to placement
repair, since their inputs were the same, so the outline, the pins, the supply straps
and the scan chains below, measured on the tenth pass's routed databases, hold for
it; the pins and straps were read again from its LEF. The timing, clock, IR drop and
power figures come from the eleventh pass's run of record unless a figure names
another run.

The outline and the pins changed from release 1.2. The stream FIFOs are now 8
deep, so the block is 24.48 um wider and 18.90 um higher than release 1.2's
2486.40 x 1666.98 um (4.145 mm2), with the same core margins of 10.08 um on the
west and east and 11.34 um on the south and north. The flow places each pin next
to its logic, so the pin groups moved. Release 1.2's database is not kept, so the
moves below compare the tenth pass's routed database with the positions that this
document gave for release 1.2, group by group, and not pin by pin:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Move from release 1.2's figures
   * - east, Metal3
     - 150
     - 24.48 um east with the edge. The APB pins moved from y 1.7 to 417.5 um
       to y 1146.2 to 1337.3 um, and the unread apb_paddr[1:0] sit at y 1.7
       and 3.8 um. apb_pclk moved from y = 251.58 um to y = 1299.48 um
       and apb_presetn from y = 249.48 um to y = 1232.28 um. res_tdata moved
       from y 484.7 to 623.3 um to y 465.8 to 736.7 um, and res_tlast,
       res_tvalid and res_tready now sit among the APB pins.
   * - west, Metal3
     - 110
     - The receiver pins moved from y 587.6 to 1664.9 um to y 398.6 to
       908.9 um, and the unread rx_b2_tuser[1] and rx_b1_tuser[1] sit at
       y 1681.7 and 1683.8 um. clk moved from y = 832.77 um to y = 842.22 um
       and rst_n from y = 247.38 um to y = 1223.88 um.
   * - south, Metal2
     - 20
     - The test inputs moved from x 585.1 to 609.1 um to x 107.5 to 169.9 um,
       and the test outputs from x 2219.5 to 2238.7 um to x 2236.3 to
       2255.5 um.
   * - supply straps, TopMetal1
     - 25 VDD, 25 VSS
     - one pair more than release 1.2's 24, and the first strap 84.00 um
       further west

A chip floorplan or pin plan made for release 1.2 has to be redone against the
positions below.

Ports
-----

Every signal pin is a rectangle at the edge of the outline, 0.20 um along the edge
and 0.72 um deep (clk is 0.40 um along the edge and 1.00 um deep). Pins on the west
and east edges are on Metal3, and those on the south edge are on Metal2. Positions
are the pin centres, measured from the block's lower left corner in the tenth
pass's routed database, and the same in the eleventh pass's LEF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Side and layer
     - Position (um)
     - Clock
     - Budget in func, in / out
   * - receivers
     - rx_a_*, rx_b1_*, rx_b2_* (105 in, 3 tready out)
     - west, Metal3
     - y 398.6 to 908.9, with the six tvalid and tready pins at y 795.5 to
       806.0, and the unread rx_b2_tuser[1] and rx_b1_tuser[1] at y 1681.7
       and 1683.8
     - clk
     - 3.5 ns / 3.5 ns
   * - engine clock and reset
     - clk, rst_n
     - west, Metal3
     - y 842.22, 1223.88
     - clk
     - rst_n: 8.695 ns to its synchronizer
   * - result stream
     - res_tdata[63:0], res_tlast, res_tvalid out, res_tready in
     - east, Metal3
     - y 465.8 to 736.7 for res_tdata, y 1148.3 to 1163.0 for res_tlast,
       res_tready and res_tvalid
     - clk
     - 3.9 ns / 3.9 ns
   * - APB
     - apb_paddr[11:0], apb_psel, apb_penable, apb_pwrite, apb_pwdata[31:0] in,
       apb_prdata[31:0], apb_pready, apb_pslverr out
     - east, Metal3
     - y 1146.2 to 1337.3, with the unread apb_paddr[1:0] at y 1.7 and 3.8
     - apb_pclk
     - 10 ns / 10 ns
   * - APB clock and reset
     - apb_pclk, apb_presetn
     - east, Metal3
     - y 1299.48, 1232.28
     - apb_pclk
     - apb_presetn: 8.695 ns to its synchronizer
   * - test inputs
     - scan_en, test_mode, scan_in[8:0]
     - south, Metal2
     - x 107.5 to 169.9
     - clk, and apb_pclk for scan_in[8]
     - 10 ns
   * - test outputs
     - scan_out[8:0]
     - south, Metal2
     - x 2236.3 to 2255.5
     - clk, and apb_pclk for scan_out[8]
     - 10 ns
   * - supplies
     - VDD, VSS
     - TopMetal1 straps
     - see Power
     -
     -

A budget is the part of the clock period that the chip may use outside the block,
counted from the clock edge as it arrives at the block's registers (the mean
arrival over the registers that the port reaches). An input budget of 3.5 ns means
that rx data must be at the pin 3.5 ns after that edge at the latest. An output
budget of 3.9 ns is what the chip needs after the pin, so res_tdata leaves the
block within 8.695 - 3.9 - 0.26 = 4.535 ns of the edge. Every minimum budget is 0,
so the block meets hold with no delay outside it. The block was closed with an
sg13g2_buf_4 driving each input and 20 fF on every port. The interface specification
(Rainy-AVG interface, sections Ports and Register map) gives the function of each
port.

The three receiver streams transfer together. Each rx_*_tready is the AND of the
block's own readiness and all three rx_*_tvalid, so the chip sees a path from every
tvalid pin to every tready pin. It is timed within the receiver budgets, 3.5 ns in
and 3.5 ns out, and the six pins sit side by side. As AXI4-Stream requires, a source
must not make its tvalid depend on tready, and it must raise tvalid whenever it
holds a beat, whatever the other two streams do. rst_n must be asserted from a register
clocked by clk. tready falls with rst_n, and the three sources must agree on the
last beat that transferred, which an asynchronous fall near a clk edge can upset.

In shift every port gets 10 ns at the 40 ns period. scan_out[8:0] is constant 0 in
func, and the receivers' unread bits (rx_b1_tuser[1], rx_b2_tuser[1]) and
apb_paddr[1:0] have no load inside the block.

Clocks and resets
-----------------

clk and apb_pclk are asynchronous. Every crossing between them lies inside the block
(the command and status handshakes and the reset-seen synchronizers), so the chip
sees each functional port timed on one clock only. The clock tree's budget from the
clk pin to the registers is 2.7 ns at the slow corner, on the tree's own figures
without derates. On the eleventh pass the tree takes up to 2.367 ns, and 2.621 ns
with the long-life late derates (0.987 ns at fast), at
u_rx_gate.g_fifo[0].entry[208] (scripts/check_clock_tree.tcl on the final database
with its sign-off run's extraction), and apb_pclk's tree up to 1.096 ns. Release
1.2's tree took at most 2.479 ns, and the tenth pass's 2.802 ns. The Liberty views
count that delay into their arcs, so the chip balances its own tree against the
views rather than against a separate latency figure.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, so the chip needs no timing relation between a
reset and the clocks. Inside the block each reset port must reach its
synchronizers within one clk period. Both clocks must run while either reset is
asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - What it clears
   * - rst_n
     - clk
     - 100 ns (eleven clk periods)
     - the engine, its FIFOs and configuration copy, followed by a 512-cycle
       clear pass; the register file keeps its contents; the result stream's
       consumer is reset with rst_n
   * - apb_presetn
     - apb_pclk
     - 100 ns (five apb_pclk periods)
     - the register file; a running sweep goes on

The 100 ns lets the other domain's synchronizer see the reset with a full apb_pclk
period to spare. The interface specification (section Clocks and resets) gives
the outcome of each reset alone and of both together.

Test modes and scan
-------------------

The block has two modes. In func, test_mode and scan_en are 0, which the chip must
hold during normal operation. In shift, test_mode is 1 for the whole scan test.
It makes every clock gate transparent, takes each reset straight from its port
instead of its synchronizer, and opens the AND gates on scan_in and scan_out. The
tester then raises scan_en to shift and lowers it for the capture cycle.

A tester must observe the following:

* clk and apb_pclk run at 25 MHz (40 ns) from one source and in phase, because the
  shift constraints time the paths between the two domains at that period, for
  setup and for hold.
* rst_n and apb_presetn are held high while shifting, since under test_mode a low
  reset clears every register with a reset in its domain at once.
* All nine chains shift on the rising edge of their clock. Chains 0 to 7 are on clk
  and chain 8 on apb_pclk, so no chain crosses a domain.
* 763 shift cycles load the longest chain. Chain 8 is shorter and is padded at
  the front of its patterns.

The chains are stitched by position after placement (flow/chains.tcl). The clk
registers are sorted from south to north and cut into eight bands of equal count,
one band a chain, and each band is followed in a snake through strips 15.12 um
high. A chain is never allowed to end on a synchronizer's first stage. The
lengths and last registers below were traced on the tenth pass's routed database
and on the eco2.odb of each run of its ECO rounds, from each scan_out gate back to
its scan_in gate through the registers' SCD pins and the buffers that repair added
on the way. The three agree with each other and with the chains stage's log of
that build, and differ only in the number of buffers. The eleventh pass's chains
stage had the same inputs, and its chains were not traced again. The nine chains hold 6,375
registers, 6,104 on clk and 271 on apb_pclk.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Last register
   * - 0
     - clk
     - 763
     - u_lane2.e3_threshold[18]
   * - 1
     - clk
     - 763
     - u_readout.res_tdata[3]
   * - 2
     - clk
     - 763
     - u_rx_gate.g_fifo[2].entry[114]
   * - 3
     - clk
     - 763
     - u_rx_gate.g_fifo[2].entry[15]
   * - 4
     - clk
     - 763
     - u_rx_gate.g_fifo[0].entry[65]
   * - 5
     - clk
     - 763
     - u_lane1.e4_threshold[13]
   * - 6
     - clk
     - 763
     - u_status_sync.request
   * - 7
     - clk
     - 763
     - u_lane1.u_bank1.capture_word[63]
   * - 8
     - apb_pclk
     - 271
     - u_cfg_sync.command_points[0]

The shift simulation through every chain (scripts/run_scan_shift.sh, on the eleventh
pass's final netlist eco2.v) shifted each chain over the lengths above and found all
6,375 scan registers on the chains.

In shift the crossings between clk and apb_pclk are timed for hold like any other
path, because the tester runs both clocks from one source and in phase. The
functional constraints keep their hold exceptions on the crossings, since the
clocks are asynchronous in func, and the shift constraints do not. Any skew that
the tester or the chip puts between the edges at the clk and apb_pclk pins
therefore comes out of the crossings' hold slack in shift. In the eleventh pass's
sign-off timing, hold in shift is met at both corners (+0.138 ns at slow and +0.042 ns
at fast). The worst crossing has +0.050 ns at fast, from u_cfg_sync.command_k[10] to
u_cfg_sync.staged_k[10], and +0.594 ns the other way (``make crossing-hold``, on the
final database with the sign-off run's fast extraction and the shift constraints). Release 1.2 still excepted the crossings from hold in
shift.

SRAM test pins
--------------

The SRAMs' BIST ports are tied inside the block and are not brought out. In every
macro A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN and A_BIST_REN are tied to 0,
and A_BIST_ADDR, A_BIST_DIN and A_BIST_BM to all zeros. A_DLY is tied to 1, as
the macro's datasheet asks, and the bit mask A_BM to all ones. The chip therefore
cannot run the macros' own BIST. The memories are reached only through the
function (every word is cleared after reset and read back in a readout).

Power
-----

VDD and VSS are 25 straps each on TopMetal1, 2.2 um wide, running north to south
from y = 11.12 um to y = 1674.76 um. Ten of the VSS straps reach 0.41 um further at
each end, from y = 10.71 um to y = 1675.17 um. The straps come in VSS and VDD pairs
2.0 um apart at a 100.8 um pitch. The first VSS strap starts at x = 15.94 um and the
last VDD strap ends at x = 2441.54 um, so the westmost 15.9 um and the eastmost
69.3 um of the block have no strap. These are the pin shapes of the tenth pass's
routed database, and the same in the eleventh pass's LEF. The chip's grid must meet every strap from TopMetal2, with TopVia2
at each crossing, so that the straps are held at the supply along their length.

TopMetal2 is free over the whole block. The chip's straps there must keep the
kit's TopMetal2 rules among themselves, and in particular TM2.bR of the kit's
design rules: 5.0 um between TopMetal2 lines where one of them is wider than
5.0 um and they run side by side for more than 50 um. The kit's rule deck
checks TM2.bR only among its recommended rules, so it must be run with those
enabled.

The static IR drop limit is 2% of 1.2 V per rail for the whole path from the pads
to the cells. The block's share is the drop that sign-off measures with the supply
held at its TopMetal1 pins, taken from the sign-off run named in the README's
targets table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static IR drop inside the block, worst rail
     - 0.15% (1.79 mV)
     - sign-off ir, eleventh pass
   * - left for the chip's grid, pads to straps
     - 1.85% (22.2 mV)
     - from the figure above
   * - block power on the workload's steady accumulation, typical
     - 57.8 mW (10.2 mW in the clock network, 6.2 mW in the SRAMs)
     - sign-off power, eleventh pass, and scripts/clock_power.tcl for the clock
       network

Long-life rules
---------------

The block is closed for fifteen years of continuous duty, by rules that only
tighten the kit. Timing carries a late derate of 1.11 on cell delays (5% on-chip
variation and 6% end-of-life slowdown) and 1.05 on net delays, and an early derate
of 0.95 on both, at every corner and in both modes. The SRAM has slow, typical and
fast views of its own and gets nothing extra.

Electromigration is checked against half the kit's DC current limits. The flow
reads the kit's platform through a copy in the build folder. ``make platform``
builds it with scripts/make_platform.py, which copies the platform, halves every
DCCURRENTDENSITY AVERAGE value in the copy of the technology LEF, and sets
the SRAM Liberty's A_DOUT load limit to 0.064 pF in its three corners (the kit
gives it in farads). The block's grid and signal wires were sized and checked
against the halved limits, with the worst segment, on a VDD Metal1 rail, at 55% of
the limit (scripts/check_current_density.py on the ninth pass's final database and
its sign-off run's IR currents). The chip must hold the wires that join the block,
and its own grid, to the same halved limits.

The Liberty views hold nominal delays. write_timing_model in the installed
OpenROAD does not apply set_timing_derate: at the fast corner a model written
with the derates in its constraints and one written without them are identical
byte for byte. The views are therefore written without the derates, and the chip
applies the long-life derates to the block's instance as it does to its own
cells. A chip that uses the same global derates needs nothing more. Note that the
setup and hold arcs at the block's inputs then lack the block's own variation
between its clock and data paths. The block's flat timing at the slow corner in
func, with its SPEF and its func SDC read with and without the derates, shows how
much that is at the inputs. ``make input-slack`` (scripts/input_slack.tcl) reads the
final database and sign-off's slow SPEF with the func SDC, then takes every derate
away and times the same constraints again. It has not been run on the tenth
or eleventh pass. On release 1.2 (the ninth pass's final database and its sign-off run's slow
extraction):

.. list-table::
   :header-rows: 1

   * - Worst path from an input
     - Slack with derates
     - Slack without
   * - setup, clk (res_tready to u_readout.fifo_count[3])
     - +0.567 ns
     - +1.222 ns
   * - hold at slow, clk (rx_b2_tvalid to u_rx_gate.g_fifo[2].write_pointer[0])
     - +0.339 ns
     - +0.724 ns
   * - setup, apb_pclk (apb_paddr[8] to u_apb_regs.apb_prdata[3])
     - +4.828 ns
     - +5.402 ns

The setup path from res_tready is the same as on release 1.1, but its slack with the
derates fell from +1.331 ns to +0.567 ns, and the derates take 0.655 ns of it
against 0.564 ns. We have not traced the cause. The path still meets its 3.9 ns
budget.

Final timing across the boundary should therefore time the block flat, with its
netlist, SPEF and mode SDC, which carries the derates, as sign-off does.

Figures of the release
----------------------

The figures below are those of the eleventh pass: the final database after the two
ECO rounds, built by ``make signoff`` from commit 01c9122, and the whole sign-off run
on it. ``make integration-reports`` writes the lines behind them into
build/rainy_avg/reports/integration, and runs/integration/ keeps those of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Excerpt
   * - setup, func, slow, with the long-life derates
     - +0.193 ns, rx_b2_tvalid to rx_a_tready; between registers +0.314 ns,
       u_ratio_unit.stage6_reciprocal[9] to u_ratio_unit.low_low_q[26] (sign-off slack)
     - timing.txt
   * - hold, func, slow and fast
     - +0.138 ns (u_rx_gate.bin_b2[9] to u_rx_gate.g_fifo[2].entry[195]), +0.042 ns
       (u_rx_gate.join_b2[19] to u_ratio_unit.term_qq_high[3])
     - timing.txt
   * - setup and hold, shift, slow and fast
     - setup +2.548 and +6.353 ns (rst_n, a path delay), hold +0.138 and +0.042 ns
     - timing.txt
   * - hold across the clocks, shift, fast
     - +0.050 ns (apb_pclk to clk), +0.594 ns (clk to apb_pclk)
     - crossing_hold.txt
   * - clock skew and insertion at slow, clk, no derates
     - 0.442 ns, 2.367 ns (2.621 ns with the derates), within the 0.6 and 2.7 ns
       limits
     - clock_tree.txt
   * - clock skew and insertion at slow, apb_pclk, no derates
     - 0.155 ns, 1.096 ns (1.208 ns with the derates)
     - clock_tree.txt
   * - data transition at slow, both modes
     - 0.673 ns worst (u_lane2.request_readout_index[9]/D), none over 0.75 ns
     - transition.txt
   * - clock transition at slow, every tree pin
     - clk 0.196 ns at _085938__l1_4_buf/A, apb_pclk 0.175 ns at
       apb_pclk_gates_0_buf/A, limit 0.35 ns
     - transition.txt
   * - register clock pins at typical (sign-off)
     - 114.9 ps worst (u_lane1.e5_reject), limit 150 ps
     - sign-off clocks
   * - trunk layers
     - clk_trunk_street has 3.36 um of Metal2, 17.10 um of Metal3, 845.58 um of
       Metal4 and 417.36 um of Metal5 in the final database; the report lists every
       trunk net by layer
     - clock_layers.txt
   * - static IR drop
     - VDD 0.149% (1.79 mV), VSS 0.100% (1.20 mV)
     - ir.txt
   * - DC current density, half the kit's limits
     - worst 38% (VDD Metal1), 38% (VSS Metal1)
     - current_density.txt
   * - power, workload's steady window, typical
     - 57.8 mW for the block (10.2 mW clock network, 6.2 mW SRAMs)
     - sign-off power, and scripts/clock_power.tcl on the run
   * - idle over load power, standard cells, typical, func
     - 5.041 mW idle over 51.57 mW load, 9.8%, limit 15%
     - scripts/check_power_ratio.py in the same ``make signoff``

Hand-off views
--------------

``make handoff`` writes the views into build/rainy_avg/handoff from the final
database after the two ECO rounds (eco2.odb, eco2.v and eco2.gds) and the committed files
alone, in one OpenROAD session for each step. The sizes below are those of the
eleventh pass's views, written from its build.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size
   * - rainy_avg.gds
     - the layout as sign-off judged it, a copy of eco2.gds
     - 67.8 MB
   * - rainy_avg.lef
     - abstract: outline, 280 signal pins, VDD and VSS on TopMetal1, obstructions
       on Metal1 to Metal5 over the whole outline
     - 48 kB
   * - rainy_avg.v
     - the netlist that sign-off judged, without fill (a copy of eco2.v)
     - 6.7 MB
   * - rainy_avg_sim.v
     - the same without decaps and antenna diodes, for simulation; tie cells kept
     - 6.7 MB
   * - rainy_avg_func.sdc, rainy_avg_shift.sdc
     - the block's constraints for each mode, as read on the built tree
     - 172 kB (func) and 152 kB (shift)
   * - rainy_avg_func_model.sdc
     - the func constraints that the Liberty views were written from
     - 171 kB
   * - rainy_avg_CORNER.lib
     - Liberty timing model, one for each corner
     - 206 kB each
   * - rainy_avg_CORNER.spef
     - parasitics, one for each corner
     - 58.4 MB each

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell Liberty
     - SRAM Liberty
     - Extraction
   * - slow_1p08V_125C
     - sg13g2_stdcell_slow_1p08V_125C
     - slow_1p08V_125C
     - max RC, ``*C_UNIT 1.12 PF``
   * - typ_1p20V_25C
     - sg13g2_stdcell_typ_1p20V_25C
     - typ_1p20V_25C
     - nominal, ``*C_UNIT 1 PF``
   * - fast_1p32V_m40C
     - sg13g2_stdcell_fast_1p32V_m40C
     - fast_1p32V_m55C
     - min RC, ``*C_UNIT 0.88 PF``

The parasitics are extracted as sign-off extracts them. One extraction with the
platform's IHP_rcx_patterns.rules is made after each cut layer's resistance is set
to the technology LEF's value (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm,
TopVia2 2.2 ohm), and the corners differ only by the capacitance unit in the
SPEF header. On the first pass's layout every net with a load was annotated; the 640 drivers left without
parasitics are 636 clock-tree load cells whose outputs are unconnected and the
four unread inputs named under Ports.

Each Liberty view is written in its own session with only its corner's cell and
SRAM libraries and its corner's SPEF loaded, so that no view takes another
corner's delays. The model's constraints are the func SDC without the driving
cells on clk and apb_pclk, because the model would otherwise count that driver
into every arc, and without the derates (see Long-life rules). The mode SDC files
are complete on their own, with each port budget tied by -reference_pin to a
register clock pin inside the block, so they serve flat timing of the block with
its netlist and SPEF, and the Liberty views serve timing at the chip.

The clock-to-output of res_tdata[0] from clk in each view of the first pass's layout
shows the corners apart (rising and falling output):

.. list-table::
   :header-rows: 1

   * - View
     - Load 1 fF
     - Load 23.4 fF
   * - slow_1p08V_125C
     - 2.743 ns, 2.731 ns
     - 2.847 ns, 2.824 ns
   * - typ_1p20V_25C
     - 1.757 ns, 1.752 ns
     - 1.824 ns, 1.808 ns
   * - fast_1p32V_m40C
     - 1.191 ns, 1.188 ns
     - 1.234 ns, 1.226 ns

At the fast corner the flat path in the block's own timing, without derates and
into 1 fF, arrives at 1.196 ns rising and 1.192 ns falling, within 5 ps of the
view.

Release 1.1's LEF was checked after it was written: it has 280 signal pins, each a
single rectangle on the outline (110 west on Metal3, 150 east on Metal3, 20 south on
Metal2), VDD and VSS with 25 TopMetal1 rectangles each, obstructions on Metal1 to
Metal5 only, and no TopMetal2. The eleventh pass's LEF has the same 280 signal pins
on the same edges and layers, and 25 TopMetal1 rectangles for each supply; its pins
were read for clk, rst_n, apb_pclk, apb_presetn, rx_b2_tuser[1], scan_en and
scan_out[8] and sit where the Ports table gives them. Its obstructions were not
checked.
TopMetal1 carries only the straps, which the LEF gives as pins, so it has no
obstruction. A chip router may use the gaps between the straps, keeping the
TopMetal1 spacing to them.

Open items
----------

On the eleventh pass sign-off has no open item, and the project's own clock-tree
check fails at slow, in func and in shift, only on the trunk's layers: 30 pieces of
trunk wire off Metal4 and Metal5 more than 0.6 um from a pin, as on release 1.2. The pieces are Metal3 and Metal2 of 0.20 um width at the trunk's gates and
buffers (clock_layers.txt lists each trunk net by layer). They are in the
extraction that the views and the figures above come from. The project's
pending list (signoff/pending) holds the miss under the key clock_tree. Every other
own check passes on the eleventh pass: floorplan, power ratio, current density,
layers in the GDS, derates in the constraints, the scan shift and the four-state
run.

The tenth pass missed the tree's skew (0.891 ns) and insertion delay (2.802 ns) at
u_ratio_unit.stage9_lead[0], one of two channel-S registers that its ECO rounds put
behind a leaf driver moved into channel N. The eleventh pass's tree keeps every leaf
within one zone of the floorplan, and its skew and insertion are those in the table
above.

On release 1.2 the other figures need no action from the chip. Setup has +0.390 ns
at slow with the derates, against release 1.1's +0.170 ns. The routed tree's skew is
0.494 ns, within the plan's routed target of 0.50 ns. The clock network takes 9.7 of
the block's 56.6 mW, against 31.5 of 78.4 mW on release 1.1.

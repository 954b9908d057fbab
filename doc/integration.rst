Rainy-AVG chip integration
==========================

Rainy-AVG is placed on the receiver ASIC as one flat hard block, ``rainy_avg``,
2523.36 um wide and 1693.44 um high. It holds the eight 512x64 SRAMs and all of its
logic. Signals are routed on Metal1 to Metal5, the power grid uses Metal1, Metal5
and TopMetal1, and the TopMetal1 straps are the block's supply pins. Nothing is
drawn on TopMetal2, which is left to the chip. The block runs on two asynchronous
clocks, clk at 115 MHz for the streams and apb_pclk at 50 MHz for the register
file, and is closed under the long-life rules described below.

Sign-off passed on the seventh pass, the run of record (runs/seventh_pass.rst), and
release 1.1 is made from it; every one of the project's own checks passes on it too.
Release 1.1 replaces release 1.0 (the fifth pass, runs/fifth_pass.rst), whose own
clock-tree check failed on the trunk's layers and the tree slew at one gate. This
document and its hand-off views describe release 1.1. The figures in this document
name the run that produced them.

Ports
-----

Every signal pin is a 0.72 x 0.20 um rectangle at the edge of the outline (clk is
1.0 x 0.4 um). Pins on the west and east edges are on Metal3, and those on the south
edge are on Metal2. Positions are the pin centres, measured from the block's lower
left corner in the hand-off LEF.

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
     - y 814 to 1656
     - clk
     - 3.5 ns / 3.5 ns
   * - engine clock and reset
     - clk, rst_n
     - west, Metal3
     - y 829.0, 365.0
     - clk
     - rst_n: 8.695 ns to its synchronizer
   * - result stream
     - res_tdata[63:0], res_tlast, res_tvalid out, res_tready in
     - east, Metal3
     - y 430 to 724
     - clk
     - 3.9 ns / 3.9 ns
   * - APB
     - apb_paddr[11:0], apb_psel, apb_penable, apb_pwrite, apb_pwdata[31:0] in,
       apb_prdata[31:0], apb_pready, apb_pslverr out
     - east, Metal3
     - y 1.7 to 726
     - apb_pclk
     - 10 ns / 10 ns
   * - APB clock and reset
     - apb_pclk, apb_presetn
     - east, Metal3
     - y 371.3, 369.2
     - apb_pclk
     - apb_presetn: 8.695 ns to its synchronizer
   * - test inputs
     - scan_en, test_mode, scan_in[8:0]
     - south, Metal2
     - x 407.5 to 431.5
     - clk, and apb_pclk for scan_in[8]
     - 10 ns
   * - test outputs
     - scan_out[8:0]
     - south, Metal2
     - x 2041.9 to 2061.1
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

In shift every port gets 10 ns at the 40 ns period. scan_out[8:0] is constant 0 in
func, and the receivers' unread bits (rx_b1_tuser[1], rx_b2_tuser[1]) and
apb_paddr[1:0] have no load inside the block.

Clocks and resets
-----------------

clk and apb_pclk are asynchronous. Every crossing between them lies inside the
block (the command and status handshakes and the reset-seen synchronizers), so the
chip sees each functional port timed on one clock only. At the slow corner the
block's tree takes at most 2.461 ns from the clk pin to the registers without
derates, against a budget of 2.7 ns, and 2.710 ns with the long-life late derates
(1.179 ns and 1.291 ns at fast; scripts/check_clock_tree.tcl on the seventh pass). The
budget is on the tree's own figures, without derates. The Liberty views count
that delay into their arcs, so the chip balances its own tree against the views
rather than against a separate latency figure.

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
       clear pass; the register file keeps its contents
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
  shift constraints time the paths between the two domains at that period.
* rst_n and apb_presetn are held high while shifting, since under test_mode a low
  reset clears every register of its domain at once.
* All nine chains shift on the rising edge of their clock. Chains 0 to 7 are on clk
  and chain 8 on apb_pclk, so no chain crosses a domain.
* 695 shift cycles load the longest chain. The shorter chains are padded at the
  front of their patterns.

The chains are stitched by position after placement (flow/chains.tcl). The clk
registers are sorted from south to north and cut into eight bands of equal count,
one band a chain, and each band is followed in a snake through strips 15.12 um
high. A chain is never allowed to end on a synchronizer's first stage. The
lengths and last registers below are from the chains stage's log of the current
build.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Last register
   * - 0
     - clk
     - 694
     - u_ratio_unit.stage3_newton_high[6]
   * - 1
     - clk
     - 694
     - u_engine_ctrl.cnt_align[10]
   * - 2
     - clk
     - 694
     - u_readout.fifo_entry[111]
   * - 3
     - clk
     - 694
     - u_rx_gate.search_window[0]
   * - 4
     - clk
     - 694
     - u_rx_gate.square_b1[11]
   * - 5
     - clk
     - 694
     - u_lane1.e4_difference_i[25]
   * - 6
     - clk
     - 694
     - u_lane1.e4_negated_q[22]
   * - 7
     - clk
     - 695
     - u_lane1.u_bank0.capture_word[12]
   * - 8
     - apb_pclk
     - 187
     - u_apb_regs.apb_prdata[24]

A shift simulation through every chain (scripts/run_scan_shift.sh, on the netlist
of the seventh pass) shifted each chain over its full length, and hold in shift is met
at every corner at sign-off.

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
from y = 10.7 um to y = 1648.7 um. They come in VDD and VSS pairs 2.0 um apart at a
100.8 um pitch, with one pair on the core's centre line. The first VSS strap starts
at x = 22.58 um and the last VDD strap ends at x = 2448.18 um. The chip's grid must
meet every strap from TopMetal2, with TopVia2 at each crossing, so that the straps
are held at the supply along their length.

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
     - 0.24% (2.89 mV)
     - sign-off ir, seventh pass (runs/seventh_pass.rst)
   * - left for the chip's grid, pads to straps
     - 1.76% (21.1 mV)
     - from the figure above
   * - block power on the workload's steady accumulation, typical
     - 78.4 mW (31.5 mW in the clock tree)
     - sign-off power, seventh pass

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
against the halved limits, with the worst segment, on a VDD Metal1 rail, at 64% of
the limit (scripts/check_current_density.py on the seventh pass). The chip must hold the
wires that join the block, and its own grid, to the same halved limits.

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
away and times the same constraints again. On release 1.1 (the seventh pass's final
database and its release run's extraction):

.. list-table::
   :header-rows: 1

   * - Worst path from an input
     - Slack with derates
     - Slack without
   * - setup, clk (res_tready to u_readout.fifo_count[3])
     - +1.331 ns
     - +1.895 ns
   * - hold at slow, clk (res_tready to u_readout.readout_done)
     - +0.386 ns
     - +0.731 ns
   * - setup, apb_pclk (apb_paddr[8] to u_apb_regs.apb_prdata[0])
     - +4.803 ns
     - +5.396 ns

Final timing across the boundary should therefore time the block flat, with its
netlist, SPEF and mode SDC, which carries the derates, as sign-off does.

Figures of the release
----------------------

These are the figures of release 1.1, all from the seventh pass
(runs/seventh_pass.rst): the final database after the two ECO rounds, built by
``make signoff`` from commit c814166, and the whole sign-off run on it.
``make integration-reports`` writes the lines behind them into
build/rainy_avg/reports/integration, and runs/integration/ keeps those of this pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Excerpt
   * - setup, func, slow, with the long-life derates
     - +0.170 ns, u_ratio_unit.stage6_reciprocal[4] to u_ratio_unit.low_low_q[27]
     - timing.txt
   * - hold, func, slow and fast
     - +0.130 ns (u_readout.lane2_index[2] to u_lane2.request_readout_index[2]),
       +0.046 ns (u_ratio_unit.ratio_i[3] to u_lane1.request_ratio_i[3])
     - timing.txt
   * - setup and hold, shift, slow and fast
     - setup +2.767 and +6.429 ns (rst_n, a path delay), hold +0.130 and +0.046 ns
     - timing.txt
   * - clock skew and insertion at slow, clk, no derates
     - 0.537 ns, 2.461 ns (2.710 ns with the derates)
     - clock_tree.txt
   * - clock skew and insertion at slow, apb_pclk, no derates
     - 0.178 ns, 1.119 ns (1.229 ns with the derates)
     - clock_tree.txt
   * - data transition at slow, both modes
     - 0.673 ns worst (_157891_/B), none over 0.75 ns
     - transition.txt
   * - clock transition at slow, every tree pin
     - clk 0.295 ns at clkbuf_7_92__f_clk_ratio_regs/A, apb_pclk 0.181 ns, limit
       0.35 ns
     - transition.txt
   * - register clock pins at typical (sign-off)
     - 131.1 ps worst, limit 150 ps
     - sign-off clocks
   * - trunk layers
     - clk_trunk_street has 17.28 um of Metal3 at its pins, 851.88 um of Metal4 and
       416.58 um of Metal5, as routed before the ECO rounds; the report lists every
       trunk net by layer
     - clock_layers.txt
   * - static IR drop
     - VDD 0.241% (2.89 mV), VSS 0.155% (1.86 mV)
     - ir.txt
   * - DC current density, half the kit's limits
     - worst 64% (VDD Metal1), 62% (VSS Metal1)
     - current_density.txt
   * - power, workload's steady window, typical
     - 78.4 mW for the block (31.5 mW clock tree, 6.2 mW SRAMs)
     - sign-off power
   * - idle over load power, standard cells, typical, func
     - 6.802 mW idle (idle run) over 72.18 mW load (workload's steady window),
       9.4%, limit 15%
     - scripts/check_power_ratio.py in ``make signoff``

Hand-off views
--------------

``make handoff`` writes the views into build/rainy_avg/handoff from the final
database after the two ECO rounds (eco2.odb, eco2.v and eco2.gds) and the committed files
alone, in one OpenROAD session for each step. The sizes are those of the seventh pass's build.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size
   * - rainy_avg.gds
     - the layout as sign-off judged it, a copy of eco2.gds
     - 66.8 MB
   * - rainy_avg.lef
     - abstract: outline, 280 signal pins, VDD and VSS on TopMetal1, obstructions
       on Metal1 to Metal5 over the whole outline
     - 48 kB
   * - rainy_avg.v
     - the netlist that sign-off judged, without fill (a copy of eco2.v)
     - 6.6 MB
   * - rainy_avg_sim.v
     - the same without decaps and antenna diodes, for simulation; tie cells kept
     - 6.6 MB
   * - rainy_avg_func.sdc, rainy_avg_shift.sdc
     - the block's constraints for each mode, as read on the built tree
     - 172 kB each
   * - rainy_avg_func_model.sdc
     - the func constraints that the Liberty views were written from
     - 171 kB
   * - rainy_avg_CORNER.lib
     - Liberty timing model, one for each corner
     - 197 kB each
   * - rainy_avg_CORNER.spef
     - parasitics, one for each corner
     - 57.0 MB each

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

The LEF was checked after it was written: it has 280 signal pins, each a single
rectangle on the outline (110 west on Metal3, 150 east on Metal3, 20 south on
Metal2), VDD and VSS with 25 TopMetal1 rectangles each, obstructions on Metal1 to
Metal5 only, and no TopMetal2. TopMetal1 carries only the straps, which the LEF
gives as pins, so it has no obstruction. A chip router may use the gaps between
the straps, keeping the TopMetal1 spacing to them.

Open items
----------

On release 1.1 sign-off has no open item and every own check passes. What is left for
later work does not change the views' use at the chip: setup has +0.170 ns at slow
with the derates (release 1.0 had +0.281 ns; runs/seventh_pass.rst, Why setup fell),
the routed tree's skew is 0.540 ns against the plan's routed target of 0.50 ns
(within its budget of 0.6 ns), and the clock tree takes 31.5 of the block's 78.4 mW.

First sign-off of the routed layout
===================================

The routed layout of the first full pass (final.odb, final.gds and synth.v of
that pass), and then the same layout after the hold ECO (eco.odb, eco.gds), were
judged by `signoff run` group by group, each with --only and its
own out folder, rather than as one whole run: timing, layout, drc, lvs, the
logic checks (size, structure, crossings, equiv, rtl) and gatesim. The function
checks (lock, design, bench, coverage, mutants) ran on the same RTL in CI.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failing item
   * - size, equiv, rtl
     - pass
     - 91,460 synthesized cells; rtl rests on random cycles for 9 of 19,631 points
   * - structure, crossings
     - fail, then pass
     - four unread inputs and every crossing were unlisted; entries added
   * - gatesim
     - pass
     - 22 of 22 runs on both netlists
   * - lvs
     - pass
     - 10 of 10 items
   * - placement, macros, grid, routing, power, ir
     - pass
     - 0 router violations, 53.8 mW, IR drop 0.20% (2.45 mV)
   * - antenna
     - fail
     - 7 nets, worst ratio 292.5 on Metal4
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - fail
     - setup -0.655 ns; hold -0.275 ns func slow, -0.567 ns shift slow
   * - electrical
     - fail
     - 140 pins over 0.75 ns; SRAM A_DOUT up to 72.4 fF against 64 fF
   * - clocks
     - fail
     - 684 ps at typical against 150 ps, 92 of 5740 clock pins
   * - drc
     - not finished
     - front-end, back-end and well decks: 0 markers; the extra rules were still
       running after 45 minutes when this record was written, so the check has
       no verdict

The tool's own lines for the failures:

::

    fail setup/func/slow_1p08V_125C: -0.65548 ns (at least 0), u_ratio_unit.stage_valid[11]$_DFF_PN0_/Q
         to u_lane1.u_bank0.u_sram/A_ADDR[6]; 20 of 12137 endpoints miss, by 4.716 ns in all
    fail hold/func/slow_1p08V_125C: -0.27521 ns (at least 0), u_rx_gate.bin_b1[25]$_DFF_PN0_/Q
         to u_ratio_unit.stage1_b1[25]$_DFFE_PN0P_/SCD; 137 of 11992 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.56678 ns (at least 0), scan_en to u_ratio_unit.stage1_a[0]$_DFFE_PN0P_/SCE
    fail slew/func/slow_1p08V_125C: 140 pins over; worst wire11620/A 1.382 ns (at most 0.75)
    fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_lane1.u_bank0.u_sram/A_DOUT[26] 72.38 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 684.03 ps (at most 150), u_lane1.e5_index[0]$_DFFE_PN0P_/CLK; 92 of 5740 pins over
    fail nets: 7 nets break an antenna rule: net9779 on Metal4 at fanout9764/A (ratio 292.52, at most 200.00)

After the hold ECO
------------------

flow/eco.tcl added 450 cells (448 hold buffers and 2 delay cells) and rerouted
907 nets with zero router violations. Sign-off's timing group on the result:

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO
     - After the ECO
   * - setup, func, slow
     - -0.655 ns, 20 endpoints
     - -0.213 ns, 15 endpoints
   * - hold, func, slow / typical / fast
     - -0.275 / -0.141 / -0.190 ns
     - met at all three
   * - hold, shift, slow
     - -0.567 ns, 161 endpoints
     - -0.565 ns, 23 endpoints
   * - data slew over 0.75 ns, slow
     - 140 pins
     - 140 pins
   * - clock-pin slew at typical
     - 684 ps
     - 684 ps

::

    fail setup/func/slow_1p08V_125C: -0.21338 ns (at least 0), u_ratio_unit.stage_valid[11]$_DFF_PN0_/Q
         to u_lane1.u_bank0.u_sram/A_ADDR[2]; 15 of 12137 endpoints miss, by 1.236 ns in all
    fail hold/shift/slow_1p08V_125C: -0.56516 ns (at least 0), scan_en to u_ratio_unit.stage1_a[0]$_DFFE_PN0P_/SCE;
         23 of 17741 endpoints miss

The ECO runs under the functional SDC, so scan_en hold in shift is left for a
second pass with the shift SDC. On the ECO's database and GDS, routing passes
(6 of 6 items, zero violations), lvs passes (10 of 10), and antenna finds 8 nets
over the ratio of 200, one more than before. The other layout checks, drc, the
logic checks and gatesim were not repeated on the ECO layout.

Diagnosis
---------

Setup passed in the flow's own extraction (+0.412 ns) but fails at sign-off by
0.655 ns on 20 endpoints, all from the ratio unit's last valid register to the
lane 1 SRAM address pins: the ratio unit sits in the west region and the request
crosses to channel N, and sign-off's extraction is the kit's maximum RC. The hold
misses follow from the slow ratio leaf and from lane 1 leaves that span both
channels, and in shift from scan_en, whose hold the functional SDC cannot repair.
The SRAM output loads over 64 fF and the data slew misses come from capture
registers and repair buffers placed away from the pins they serve, which unit
fences in the channels and a hard spine blockage should cure.

Next fixes, in order: fence each lane's logic into its channel and make the spine
a hard blockage from the macro stage on; register the lane request one stage
nearer the macros; repair hold in a scripted ECO at both corners and with the
shift SDC; rebuild the ratio and lane leaves to 0.23 ns; repeat antenna repair
after the ECO.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - check_clock_tree.tcl
     - fail: skew 0.954 ns, insertion 2.840 ns, slew 0.822 ns at slow; trunk stubs
   * - check_power_ratio.py
     - pass: 4.10 mW idle over 45.85 mW workload, 8.9%
   * - check_current_density.py
     - pass: worst 55% of the long-life limit (VDD Metal1)
   * - check_gds_layers.py
     - pass: no shape on TopMetal2; TM2.bR has nothing to judge
   * - check_sdc_derates.tcl
     - pass in func and shift
   * - run_scan_shift.sh on final.v
     - pass: all nine chains
   * - run_xprop.sh on final.v
     - pass on RTL and netlist

The workload power covers the whole workload run (60.9 us, reset and clear pass
included), and the idle power the bench's 20 us idle window.

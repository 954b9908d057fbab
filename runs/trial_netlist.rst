Trial netlist through placement
===============================

The first runs of the full RTL went from synthesis through floorplan, macro and
pin placement, scan replacement, power grid, global placement, chain stitching and
repair. Timing is at the slow corner (1.08 V, 125 C) with the functional SDC:
0.26 ns setup uncertainty, the 1.11 late cell derate, 1.05 on nets, scan flops and
clock gates in, and ideal clocks.

First runs
----------

The first placement of the full RTL missed by 1.6 ns. The worst paths were in the
ratio unit, whose stages each held a whole 16x16 multiply, and the RTL was
re-pipelined so that every multiply spans two stages (eleven stages from bin to
ratio). The next run missed by 0.86 ns, almost all of it on one path:

::

    39 x rebuffer*/X (sg13g2_buf_1)   ...   u_cg_*/GATE

repair_timing had strung 39 buffers in front of one clock gate's enable. The repair
stage now removes every rebuffer that only drives another rebuffer and resizes
once more without buffering. That run placed at WNS -0.107 ns, but global routing
overflowed in 58 GCells and missed by 4.1 ns, because the placer had spread the
ratio unit into the spine and across a macro row, so its nets detoured round the
macros. A soft blockage over the spine cured that. Two more faults were found in
the reports and fixed in the repair stage: one tie cell drove about 1,600 SRAM tie
pins at 14.6 ns slew, and the test enable tree, the port buffers and the scan_out
gates were left unbuffered because case analysis hid them.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - DIV_BITS
     - WNS placed
     - TNS placed
     - WNS at global route
     - Overflow
     - Utilization
   * - first placement
     - 18
     - -1.605 ns
     - -221 ns
     - not run
     - not run
     -
   * - ratio unit re-pipelined
     - 18
     - -0.855 ns
     - -3.93 ns
     - not run
     - not run
     -
   * - rebuffer chains removed
     - 18
     - -0.107 ns
     - -1.78 ns
     - -4.119 ns
     - 66 in 58 GCells
     -
   * - soft blockage on the spine
     - 18
     - -0.142 ns
     - -1.72 ns
     - -1.354 ns
     - 0
     - 50.9%
   * - DIV_BITS = 16
     - 16
     - -0.152 ns
     - -1.12 ns
     - not run
     - not run
     - 51%

The placed WNS is within the plan's 5% of the period (-0.43 ns). The SRAM read
paths, reported on their own by scripts/report_sram_paths.tcl on the DIV_BITS = 16
placement, have a worst slack of +0.188 ns (u_lane2.u_bank0, ideal clocks, placement
parasitics):

::

    u_lane1.u_bank0.u_sram        0.190  u_lane1.u_bank0.capture_word[50]
    u_lane2.u_bank0.u_sram        0.188  u_lane2.u_bank0.capture_word[0]
    u_lane1.u_bank3.u_sram        0.935  u_lane1.u_bank3.capture_word[55]

Left unchecked at this stage: hold at either corner, the clock tree, and the
layout picture of the DIV_BITS = 16 run, which is the one in the README.

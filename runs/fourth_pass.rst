Fourth pass: the whole sign-off run of record
=============================================

``make signoff NUM_CORES=7 FIRST_CORE=8`` on a clean clone of commit 8e3ba87 with an
empty build folder, started at 01:13. Its flow stages ran from that commit. Before
sign-off began, the clone was brought to commit 17e8935, which changed only
signoff/pending, doc/ and runs/, so the sign-off run used the pending list written
from the third pass. Against the third pass (runs/third_pass.rst) the only flow change
is that lane registers outside their channel move into it after placement. The run
recorded its figures with ``--record``; they are committed as runs/signoff.csv.

::

    SIGNOFF FAIL rainy_avg (not signed off): 25 passed; failed: clocks; open: slack,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

That is the verdict of the whole run. A ``--release`` run on the same build (its own
output folder, the extra DRC rules left out as a release of over 10,000 cells does)
gave::

    SIGNOFF FAIL rainy_avg (not signed off): 25 passed; failed: slack, clocks,
    electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Passed: design, size, structure, equiv, rtl, crossings, bench, coverage, mutants,
gatesim, placement, macros, grid, routing, antenna, parasitics, power, ir, drc (no
marker, extra rules included, 1,999 s), lvs, corners, constrained, exceptions, sdc and
goals. The record check wrote its 18 figures to runs/signoff.csv and compared
nothing, as a recording run does; the release run, started before that file existed,
failed the check for want of it.

What is left
------------

::

    fail slew/func/typ_1p20V_25C: 159.05 ps (at most 150),
      u_rx_gate.square_index[10]$_DFF_PN0_/CLK; 1 of 5881 pins over
    fail setup/func/slow_1p08V_125C: -0.059865 ns (at least 0),
      u_lane2.e4_difference_i[26]$_DFFE_PN0P_/Q to u_lane2.e5_word[58]$_DFFE_PN0P_/D;
      6 of 12426 endpoints miss, by 0.2653 ns in all
    fail slew/func/slow_1p08V_125C: 41 pins over; worst ANTENNA_123/A 1.163 ns

The clock-pin slew at typical is one register of the input gate, 9 ps over. Its row
had been taken out of signoff/pending after the third pass, whose misses were all in
lane 2's registers that this pass moved, so the check fails rather than stays open.

Setup was +0.289 ns after detailed routing. The first ECO round added 2,925 cells
(hold buffers to a 0.15 ns margin, electrical repair and 48 antenna diodes) and left
-0.046 ns; the second round ended at -0.060 ns. The path is lane 2's E4 difference
through the outlier compare and add into the E5 word, about 6.9 ns of logic launched
from a gated subtree. The 41 slew pins are antenna diodes and the gates on nets that
the antenna rounds changed after the electrical repair of the round.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
     - Limit
   * - setup, func, slow
     - -0.007 ns
     - -0.060 ns, 6 endpoints
     - 0
   * - hold, all corners and both modes
     - +0.148 ns
     - +0.146 ns (fast)
     - 0
   * - clock-pin slew at typical
     - 388 ps, 23 pins
     - 159 ps, 1 pin
     - 150 ps
   * - sign-off clock skew (clock_skew_ns)
     - 0.465 ns
     - 0.576 ns
     -
   * - sign-off port skew
     - 0.232 ns
     - 0.341 ns
     - 3% of the period or 0.5 ns
   * - data slew over 0.75 ns at slow
     - 21 pins, worst 0.955 ns
     - 41 pins, worst 1.163 ns
     - none
   * - DRC markers, extra rules included
     - 0
     - 0
     - 0
   * - utilization
     - 53.2%
     - 53.2%
     -
   * - die area
     - 4.273 mm2
     - 4.273 mm2
     - 4.15 to 4.35 mm2
   * - IR drop, worst rail
     - 0.24%
     - 0.24% (2.92 mV)
     - 5% (sign-off), 2% (specification)
   * - power on the steady accumulation, typical
     - 79.6 mW
     - 79.6 mW, 31.6 mW in the clock tree
     -
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 26, 14
   * - coverage, lines and branches
     - 99.76%, 99.52%
     - 99.76%, 99.52%
     - 90%

The flow's own report on the same database (the second ECO round's summary) read
-0.060 ns setup and +0.353 ns hold at slow and +0.146 ns hold at fast, each within
1 ps of sign-off (runs/correlation.rst).

Own checks
----------

``make own-checks`` ran after sign-off on eco2.odb, eco2.v and eco2.gds with sign-off's
parasitics. Floorplan (53.2% utilization, street and pins as planned), current
density (worst 69% of the long-life limit, VDD Metal1), idle over workload power
(9.3%: 6.841 over 73.34 mW at typical, func), no shape on TopMetal2, derates in both
modes, scan shift through all nine chains (5,881 flops) and the four-state runs
passed. The clock-tree check failed::

    FAIL slew func slow_1p08V_125C clk worst 0.350 ns at clkbuf_7_92__f_clk_ratio_regs/A
    FAIL skew func slow_1p08V_125C clk 0.600 ns over 5694 registers and 8 macro pins
    PASS insertion func slow_1p08V_125C clk 2.514 ns
    FAIL trunk 9 nets ...; clk_trunk has 0.20 um wide wire on Metal3 at (529.3, 844.9)

Skew and slew sit on their limits (the fast corner passes at 0.342 ns and 0.274 ns).
The trunk pieces come from the ECO rounds: each round found trunk nets open after
routing and routed them again, and the router then used Metal3 for short stretches.
Before the ECO rounds the same trunk passed, with skew 0.591 ns and slew 0.337 ns.


First full pass
===============

The placed design of the trial netlist (DIV_BITS = 16) was taken through the
clock tree, global and detailed routing, fill and GDS with the project's stages
(cts, grt, drt, final, gds). Timing below is the flow's own, from extracted
parasitics with both corners loaded, and the clock-tree figures come from
scripts/check_clock_tree.tcl on final.odb with the flow's SPEF for both corners.
Sign-off's own figures for this layout are in first_signoff.rst.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow
     - Hold WNS, slow / fast
     - Overflow
     - Router violations
   * - cts
     - -0.010 / -0.027 ns
     - +0.057 / +0.033 ns
     -
     -
   * - grt, before routed repair
     - -1.307 / -98.2 ns
     - -0.139 / -0.209 ns
     - 0
     -
   * - grt, after routed repair
     - -0.534 / -6.43 ns
     - +0.020 / -0.224 ns
     - 0
     -
   * - drt, extracted
     - +0.412 / 0 ns
     - -0.306 / -0.135 ns
     -
     - 0
   * - final
     - +0.412 / 0 ns
     - -0.306 / -0.135 ns (129 and 204 endpoints)
     -
     - 0

The cell area after the tree and repair is 2,147,517 um2 with the macros, 53% of
the core. The tree stage added 703 hold buffers, and antenna repair at global
route left no violation (77 diodes, 52 jumpers).

Clock tree
----------

The tree follows the plan's structure with two changes. A repeater where the
street meets the spine drives the two lane gates, the out gate and a second
always-on buffer for the east region, so the always-on branch is split in two.
Below each root gate's buf_16 the tree builder runs only on the leaves, and the
branches are balanced by adding measured buf_16 stages (0 to 11), because the
builder's own balancing strung up to 20 delay buffers. The double-width rule on
Metal4 and Metal5 holds on all seven trunk nets. Routed, clk_trunk is 1225 um
on Metal5, and clk_trunk_east 834 um on Metal4 and 934 um on Metal5.

::

    slew       FAIL  worst 0.753 ns, 87 pins over 0.35 ns (slow)
    skew       FAIL  0.878 ns (limit 0.6)
    insertion  FAIL  2.714 ns (limit 2.7)
    trunk      FAIL  0.2 um Metal3 stubs on clk and clk_trunk at the root buffer

At the fast corner the slew fails too, while skew (0.568 ns) and insertion
(1.417 ns) pass. apb_pclk passes at both corners.

Causes and next fixes
---------------------

Almost every hold miss is on ratio-unit stage1 registers and on lane 1. Two
causes stand out in the paths. The ratio unit's leaf is slow (0.75 ns
transition), and without unit fences part of lane 1 is placed in channel S, so
its leaves span both channels. The spine was only a soft blockage, and
placement repair put 113 buffers in it whose nets cross macro rows; the tree and
global-route stages now hold it with a temporary hard blockage, and it should be
hard from the macro stage on. An A_CLK cannot share one leaf driver with its 64
capture registers under the fanout limit of 8 (65 pins), so each A_CLK sits on
one of its capture registers' leaves instead; on the first tree build it lagged
the earliest of them by up to 0.18 ns.

Unchecked here: scan-enable hold in shift mode (the functional SDC cannot repair
it), and the A_CLK lag on the routed layout. A hold ECO on the routed database
stopped with DRT-1010 when extraction ran in the same session as the incremental
route, and was withdrawn from this pass.

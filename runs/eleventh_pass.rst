Eleventh pass: a clock tree grouped by the macro rows, and balance chains trimmed on the routed tree
=====================================================================================================

The eleventh pass lays out the tenth pass's RTL again, with no RTL change, to bring
the clock tree within the specification's skew and insertion delay. The tenth pass's
miss came from one leaf across the macro rows (runs/tenth_pass.rst), so the tree
stage now groups leaves and tree nets within the floorplan's zones, and the ECO
rounds trim balance chains that routing made late. The build folder was a link to an
empty folder under /var/cache, in a clean clone beside the locked limits, at 11
threads pinned to cores 4 to 14. Synthesis to placement repair gave the same
databases as the tenth pass, since their inputs did not change. It saw these
starts:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Stages that make ran
   * - d9b9059, 8ec4d82
     - tree stage grouped by zones, with zone heads
     - tree stage and global route, which stopped on a bus-bit net name in its
       congestion reroute
   * - af9deba
     - congestion report's net names split on white space
     - global route, detailed route and final stage
   * - 85c1cf7, 35455ca, 8c724c7
     - row-crossing buffers and the balance-chain trim in the ECO rounds
     - the first ECO round was started and lost with the machine; the pass was
       built again from an empty folder, with the same global-route and routed
       figures, and the first ECO round stopped in repair_design on EST-0104
   * - 2be9178
     - the trim before the incremental global route and the estimate
     - first ECO round, which stopped in detailed routing on DRT-0206
   * - 9f1d233
     - the trimmed chains' nets marked for the incremental route and their old
       wires removed
     - both ECO rounds, GDS, the hand-off views and a whole sign-off run, stopped
       in DRC once routing and LVS had failed
   * - 4580f55
     - held rule nets' router patches in their special wires
     - both ECO rounds, GDS, the hand-off views, the whole sign-off run with
       ``--record`` and the own checks
   * - 01c9122
     - the trunk move judges a stack's Metal4 at the pin by its real shapes at the
       layer's spacing
     - in a second build folder, a copy of the first up to final.odb: both ECO
       rounds on 8 threads (cores 0 to 7), GDS, the hand-off views, the whole
       sign-off run with ``--record`` and the own checks; the build of record

Tree stage
----------

The tree stage groups leaves, levels, SRAM subtrees and the first level of gate
groups within five zones: the west region, channel N, the spine and street, channel
S and the east region, divided at the macro columns' west and east edges and at the
middles of the spine's two macro rows. A tree whose top nodes lie in more than one
of channel N, the spine and channel S gets a head for each zone, and the channels'
heads stand at the open end of the channel. A stage check stops the stage on any
clock net below a branch head that joins two of those zones. On this placement only
the ratio unit's tree got heads (west region, channel N and channel S), and the check
found no net across the rows.

Counted on the tree stage's database (cts.odb), the tree has 855 leaf drivers (826
buf_4, 26 buf_8 and 3 buf_16), 199 drivers above them (185 buf_8 and 14 buf_16) and
420 buf_2 balance stages, 400 of them on clk. The tenth pass had 757 leaves, 163
drivers above them and 346 balance stages: groups within zones fill fewer leaves,
and the subtrees of different zones need more balancing.

Global route
------------

The global-route stage ended at -0.869 ns of setup at slow, on a ratio-unit path
from stage6_reciprocal[7] to low_low_q[23]. After the stage's antenna repair, the
estimate for net11255 took 0.33 pF up the street, since its driver and loads lie on
opposite sides of the macro rows. The stage's setup repair had ended at -0.439 ns,
before the antenna repair. One gcell was left one track over, and the detailed-route stage's reroute
of its 18 nets cleared it. The detailed route came out at +0.169 ns of setup at slow,
worst from rx_b2_tvalid to each tready (the ratio unit's worst +0.27 ns), -0.002 ns
of hold at fast and 0 router violations.

The ECO rounds now buffer such a net where its way round meets the spine: a buf_16
at the mouth of the driver's channel in the street, or 60 um from the spine in the
west region, for any net on a setup path below the rounds' 0.35 ns target whose way
round is longer than 800 um. insert_buffer stopped with SIGFPE in the legalizer on
such a net, so the buffer is made in the database. The first round buffered two nets
and the second one::

    eco: net7204, 3 loads across the rows, 1050 um round, buffered at (612.9, 902.2)
    eco: net7127, 1 loads across the rows, 912 um round, buffered at (612.9, 902.2)
    eco2: net7107, 1 loads across the rows, 1328 um round, buffered at (1431.4, 1058.4)

Balance chains
--------------

The own clock-tree check on the routed database (final.odb, with the final stage's
extraction, not a sign-off run) gave 0.609 ns of skew at slow, earliest
u_lane1.u_bank0.u_sram/A_CLK and latest u_rx_gate.g_fifo[1].entry[112], with
insertion delay 2.533 ns. Every register later than 2.33 ns was a stream-FIFO entry
behind a chain of ten buf_2 stages, which the tree stage had timed on placement
estimates. The ECO rounds therefore take stages off the end of a chain whose
subtree's latest register is more than 0.25 ns after the median register, one for
each 0.13 ns over, with arrivals read at slow with the derates. The first round took
ten stages off nine chains, and the second none::

    eco: balance chain _173282_, latest register 2.804 ns against a median of 2.391 ns, 2 of 10 stages removed
    eco: 10 balance stages removed

The trim first ran after the incremental global route had started and the
parasitics had been estimated, and the next repair stopped::

    [ERROR EST-0104] inconsistent parasitics state

Trials on final.odb found that a clock net changed in the database after the
estimate, by reconnecting a pin alone, stops the next repair in the same way, and
that remove_buffers there stops on GRT-0703. The trim now runs before the
incremental start, the chains' nets are left out of the SPEF that is read over the
estimate, and each of their nets is marked for the incremental route by reconnecting
a load before the estimate. Without that mark the detailed route kept the old wires
and stopped on ``DRT-0206 checkConnectivity error`` at _173279__delay_9.

Trunk access
------------

At 4580f55 and before, the first round's trunk move took five Metal3 runs to Metal5
and left five, four where a Metal4 pad at the pin would come too close to another net
and one where the Metal5 would come too close to clk_trunk_west::

    trunk access: 5 Metal3 runs moved, 5 left in place

The second round found the same five and moved none. On final.odb the own check
counted 37 pieces of trunk wire off Metal4 and Metal5 more than 0.6 um from a pin,
and 32 after the rounds. The pad that refused four runs was a square of 1.2 um at
the rule's double spacing (0.42 um). The stack's real Metal4 at the pin is the
landings of its Via3 and Via4 (0.29 x 0.21 um) and a minimum-area patch (0.20 x
0.57 um), pin access at single width. Read on the first build's eco2.odb, the
nearest other Metal4 lay 0.235 um from those shapes at clk_trunk_east (2255.52,
840.42) um and 0.715 um at clk_trunk (14.40, 841.26) um, while at clk_trunk_street
(1430.88, 1263.78) and (1430.40, 417.90) um another net's Metal4 wire crosses the
pin. From 01c9122 the move checks the real shapes at the layer's own spacing
(0.21 um), and the first round moved seven runs and left three::

    trunk access: 7 Metal3 runs moved, 3 left in place

The second round moved none. The moved stack at clk_trunk_east stands 0.275 um from
the Metal4 of _047461_ and lane1_rdata[62], closer than the rule's spacing and wider
than the LEF's (clock_layers.txt lists 13 such pairs on Metal4, against 7 at
4580f55). The own check on sign-off's extraction counted 30 pieces. The remaining
kinds are those of release 1.2: the three runs left in place, Metal3 links between
two pins with no stack (a root gate to its buf_16, the clk port to the root buffer),
and Metal2 offsets from Via1 to Via2 at Metal1 pins. clk_lane_n_buf_in alone has
nine of them, the router's jogs on the 11 um link from u_cg_lane_n to its buf_16;
those links are routed by the detailed-route stage, before the ECO rounds, and were
not moved.

ECO rounds
----------

The figures are those of the rounds at 9f1d233. The rounds at 4580f55 gave the same
summaries to the last digit, and took 2212 s and 2001 s on 11 threads.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow
     - Hold, slow
     - Hold, fast, func
     - Hold, fast, shift
   * - routed (final.odb)
     - +0.169
     - +0.068
     - -0.002
     - not reported
   * - first round, its own view
     - +0.068
     - +0.140
     - +0.050
     - +0.050
   * - first round, extracted (eco.odb)
     - +0.193
     - +0.141
     - +0.035
     - +0.035
   * - second round, its own view
     - +0.165
     - +0.141
     - +0.050
     - +0.050
   * - second round, extracted (eco2.odb)
     - +0.193
     - +0.141
     - +0.048
     - +0.048

The first round changed 435 nets and added 173 cells, and the second changed 56 and
added 16. In shift the first round started at -0.180 ns of hold at fast, with
-7.266 ns in all. The first round's setup repair, sizing only, took its own view from
+0.169 to +0.068 ns, worst at rx_b2_tready; the extraction at the end of the round
gave +0.193 ns. The second round ended with no antenna violation and no router
violation.

The own clock-tree check on the second round's database (eco2.odb, with the round's
own extraction, not a sign-off run) passed skew and insertion delay at slow in both
modes: 0.434 ns and 2.360 ns, latest u_rx_gate.g_fifo[0].entry[208], against 0.609 ns
and 2.533 ns on final.odb. Tree slew was 0.196 ns at slow. It failed the trunk item
with 32 pieces.

First sign-off run
------------------

The whole sign-off run on that build failed two checks on one short::

    FAIL  routing      4 of 7 items passed, 494 s
            fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: clk_trunk_street and net11045 at 1434.240 839.345 um
            fail rules/Short/Metal3: 1 in .../routing/violations.txt: clk_trunk_street and net11046 at 1433.762 840.000 um
    FAIL  lvs          9 of 10 items passed, 834 s
            fail shorts: 1 shorts: net11046 [ANTENNA_101/A (1433.04, 844.83)] with clk_trunk_street [trunk_diode_8/A (1850.16, 844.83)]

Every other check that finished passed: lock, design, size, structure, equiv, bench,
placement, crossings, grid, antenna, coverage, macros, parasitics, electrical,
corners, slack, clocks, constrained, exceptions, sdc, power, gatesim, ir, mutants and
rtl. The run was stopped during DRC. The first ECO round had rerouted net11046, after
its antenna repair, and net11045 beside the via stack of clk_trunk_street at its pin
at (1434.24, 840.00) um in the street. The router's minimum-area patches there, 0.57 um of Metal3
west and of Metal2 south of the stack, were not in the special wires that hold the
trunk during the round's routes, so the router did not see them: net11046's Metal3
ran through the Metal3 patch, and net11045's Metal2 ended 0.17 um from the Metal2
patch. On the routed database before the rounds net11046 had no wire there and
net11045 passed 0.28 um east of the Metal2 patch. The hold now
adds each held net's patches, read from a DEF of the database, to its special wires;
on eco2.odb that is 391 patches on 39 nets.

Sign-off run of the build at 4580f55
------------------------------------

The rounds at 4580f55 hold 391 patches of 39 rule nets (``clock wires: 39 clock nets
with a non-default rule held with 391 patches``), and net11046 now passes 0.29 um
from the Metal3 patch of clk_trunk_street. The whole sign-off run on that build, with
``--record``, on 11 threads, was made from a fresh clone of 7831bf9 (the same flow
files) over the kept build folder, where make found every stage current, and ended
in::

    PASS  routing      6 of 6 items passed, 345 s
    PASS  lvs          10 of 10 items passed, 603 s
    PASS  drc          3 of 3 items passed, 2136 s
    SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks (``make own-checks``, in the same ``make signoff``) passed
floorplan, power ratio, current density, layers in the GDS, derates in the
constraints, the scan shift through all nine chains and the four-state run. The
clock-tree check, on sign-off's extraction, passed skew, insertion delay, tree slew
and the SRAM clock lead in both modes at both corners, and failed only the trunk::

    PASS skew func slow_1p08V_125C clk 0.434 ns over 6104 registers and 8 macro pins, earliest u_lane1.u_bank0.u_sram/A_CLK, latest u_rx_gate.g_fifo[0].entry[208]$_DFFE_PN0P_/CLK, limit 0.60
    PASS insertion func slow_1p08V_125C clk 2.360 ns from the port to u_rx_gate.g_fifo[0].entry[208]$_DFFE_PN0P_/CLK, limit 2.70
    FAIL trunk                    9 nets (...); 32 problems

with the same figures in shift, 2.613 ns of insertion with the derates, 0.152 ns and
0.986 ns at fast, tree slew 0.196 ns at slow and every A_CLK at least 0.157 ns ahead
of its capture registers.

The figures of this build stand beside those of the build of record below.

Build of record at 01c9122
--------------------------

The ECO rounds at 01c9122 ran on 8 threads from a copy of the first build folder up to
final.odb, whose stages did not change. The first round took 2413 s and the second
2094 s:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow
     - Hold, slow
     - Hold, fast, func
     - Hold, fast, shift
   * - first round, its own view
     - +0.068
     - +0.140
     - +0.050
     - +0.050
   * - first round, extracted (eco.odb)
     - +0.193
     - +0.141
     - +0.040
     - +0.040
   * - second round, its own view
     - +0.165
     - +0.141
     - +0.050
     - +0.050
   * - second round, extracted (eco2.odb)
     - +0.193
     - +0.138
     - +0.042
     - +0.042

The first round changed 435 nets and added 173 cells, and the second changed 46 and
added 11; the trim, the buffers on nets round the rows and the patches held were as
at 4580f55 (396 patches now, with the moved stacks). The second round ended with no
antenna violation and no router violation. The whole sign-off run on this build, with
``--record``, on 11 threads, ended in::

    PASS  routing      6 of 6 items passed, 349 s
    PASS  lvs          10 of 10 items passed, 645 s
    PASS  drc          3 of 3 items passed, 2110 s
    SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks in the same ``make signoff`` passed floorplan, power ratio (9.8%,
5.041 mW over 51.57 mW), current density, layers in the GDS, derates, the scan shift
and the four-state run. The clock-tree check passed skew, insertion, tree slew and
the SRAM clock lead in both modes at both corners, and failed only the trunk::

    PASS skew func slow_1p08V_125C clk 0.442 ns over 6104 registers and 8 macro pins, earliest u_lane1.u_bank0.u_sram/A_CLK, latest u_rx_gate.g_fifo[0].entry[208]$_DFFE_PN0P_/CLK, limit 0.60
    PASS insertion func slow_1p08V_125C clk 2.367 ns from the port to u_rx_gate.g_fifo[0].entry[208]$_DFFE_PN0P_/CLK, limit 2.70
    FAIL trunk                    9 nets (...); 30 problems

with the same figures in shift, 2.621 ns of insertion with the derates, 0.152 ns and
0.987 ns at fast, tree slew 0.196 ns at slow and every A_CLK at least 0.157 ns ahead
of its capture registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth pass
     - Build at 4580f55
     - Build at 01c9122 (of record)
   * - setup, slow, func
     - +0.156 ns (u_ratio_unit.low_low_q[26])
     - +0.193 ns (rx_b2_tvalid to rx_a_tready); +0.314 ns between registers
     - +0.193 ns (rx_b2_tvalid to rx_a_tready); +0.314 ns between registers
       (u_ratio_unit.stage6_reciprocal[9] to low_low_q[26])
   * - hold, fast, func and shift
     - +0.035 ns
     - +0.048 ns
     - +0.042 ns (u_rx_gate.join_b2[19] to u_ratio_unit.term_qq_high[3])
   * - hold, slow
     - +0.103 ns
     - +0.141 ns
     - +0.138 ns
   * - shift hold across the clocks, fast
     - +0.053 ns
     - +0.051 ns
     - +0.050 ns (u_cfg_sync.command_k[10] to staged_k[10]; +0.594 ns the
       other way)
   * - clock skew, insertion at slow (own check)
     - 0.891 ns, 2.802 ns
     - 0.434 ns, 2.360 ns
     - 0.442 ns, 2.367 ns
   * - trunk pieces off Metal4 and Metal5 (own check)
     - 35
     - 32
     - 30
   * - register clock pin slew, typical
     - 112.0 ps
     - 114.9 ps
     - 114.9 ps (u_lane1.e5_reject)
   * - port skew, func, slow
     - 0.340 ns
     - 0.193 ns
     - 0.199 ns
   * - power on the steady accumulation, typical
     - 58.0 mW (10.4 mW clock network)
     - 57.8 mW (10.2 mW clock network)
     - 57.8 mW (10.2 mW clock network, 6.2 mW SRAMs)
   * - idle over load power, standard cells
     - 9.7%
     - 9.8%
     - 9.8% (5.041 mW over 51.57 mW)
   * - static IR drop
     - 0.20% (2.36 mV)
     - 0.15% (1.79 mV)
     - 0.15% (1.79 mV)
   * - die, utilization
     - 4.233 mm2, 52.03%
     - 4.233 mm2, 52.02%
     - 4.233 mm2, 52.02%
   * - logic cells, flops
     - 46,235, 6,375
     - 46,235, 6,375
     - 46,235, 6,375

The crossing figures of both builds come from OpenSTA on the final database with the
sign-off run's fast extraction and the shift constraints, at 01c9122 by
``make crossing-hold`` (runs/integration/crossing_hold.txt). Sign-off times every
crossing in shift among its hold paths.

Release run
-----------

``signoff run signoff/rainy_avg.toml --release -j 11 --out build/signoff_release``
on the same build, from a checkout of commit df3cbd9 (01c9122 with the records of
the whole run, runs/signoff.csv, and the clock_tree row at 30 pieces in
signoff/pending), ended in::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  routing      6 of 6 items passed, 372 s
    PASS  drc          3 of 3 items passed, 721 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rainy_avg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The build is release 1.3. CI (.ci/run on a clean clone of df3cbd9, empty HOME)
ended ``ci: 6 passed, 0 failed``.

The trunk item now lists as many pieces as release 1.2, and the own check still fails
on it, so the pending row stays with the figure of this build. Setup stays below the
rounds' 0.35 ns target: their setup repair only sizes cells, and the worst path runs
pin to pin from rx_b2_tvalid through the gate's logic to rx_a_tready.


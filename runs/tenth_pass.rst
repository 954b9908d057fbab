Tenth pass: streams that transfer together, reset-free crossing copies and shift hold across the clocks
========================================================================================================

The tenth pass mends three faults of the RTL and one gap in the constraints, and lays
the block out again from synthesis. The testbench is no longer locked, so the tests
that show each fault are in it, and its pending list stays locked and empty. The
build folder was a link to an empty folder under /var/cache, in a clean clone beside
the locked limits, at 11 threads pinned to cores 4 to 14. It saw these starts:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Stages that make ran
   * - a76a6aa
     - first start, empty build folder
     - platform copy to placement; stopped for the review's row G1
   * - 29c4fc1
     - command copy with its request level (review row G1)
     - synth to global route, which left one congested gcell, so detailed
       routing refused to start
   * - f005e49, 552882e
     - reroute of the nets through a congested gcell in the global-route stage,
       first before and then after its antenna repair
     - global route twice; each left the gcell one track over
   * - 565c485, 7a21e5e
     - the same reroute at the start of the detailed-route stage; Metal3 between
       two via stacks left in place by the trunk move
     - detailed route to the second ECO round, GDS, and the first sign-off run,
       stopped once clocks had failed
   * - 3e24252, d01116f
     - register clock pins judged against the tree's 0.23 ns target in the ECO
       rounds, and a leaf across the macro rows split by side
     - both ECO rounds, GDS, the whole sign-off run with ``--record`` and the own
       checks

RTL changes and their reasons
-----------------------------

Every RTL change after the freeze needs a reason. Each reason below is a test that
fails on release 1.2's RTL and passes on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Change
     - Failing test on release 1.2's RTL
   * - The three receiver streams transfer together: one ready, the AND of the
       gate's room and all three tvalid (rtl/rx_gate.sv)
     - bench, resets and abort runs, ``discard_after_pause``: "streams a, b1 and b2
       took 10, 13 and 13 beats before the discard"; "24 of 24 words are not formed
       from one pulse each" (word 0 003000000000190b where 0030000000001800 is due)
       for pulse periods 5, 7, 8, 10 and 11 beats
   * - Stream FIFOs 8 deep, and a window that closes before two FIFOs would be
       eight beats apart (rtl/rx_gate.sv)
     - bench, alignment run, span-limit case: "ALIGN_ERRORS 2 ... expected 1"; with
       the limit tied off, the gate stops on "a full FIFO beside an empty one"
   * - The gate acts only in a slot with a beat at every head (rtl/rx_gate.sv)
     - bench, alignment run, ``search_with_gaps``: b1 from 48 cycles after START,
       "word 0 (b1/a index 0) is 0020000000000f4a"; b1 from 24 cycles, "no packet
       within 30 us (STATUS 0000000a, ALIGNED 0)"; fixed and random gaps, "8
       words differ", "ALIGN_ERRORS 1, expected 0"
   * - Command copy in apb_pclk without a reset, loaded at the accepted command
       write (rtl/cfg_sync.sv)
     - crossing test, cfg_sync: "1 cmd_start, 0 cmd_abort; last configuration PL
       0x000 POINT_COUNT 0x002 ... START wrote PL 0x400 POINT_COUNT 0x002 PULSE_COUNT
       0x200"
   * - Status holding register without a reset, loaded from an enable register
       (rtl/status_sync.sv)
     - crossing test, status_sync: "snapshot at 580.00 ns reads state 0 aligned 0
       counters 0x0080 0x0000 0x0002, which the engine never presented"
   * - The command copy holds its request level, and the take checks it
       (rtl/cfg_sync.sv, review row G1)
     - crossing test, repeat case, on the first mend (f0e31d3): "1 cmd_start and 0
       cmd_abort from the reset" after an odd number of commands with clk's view of
       the reset one or two edges late; release 1.2's RTL passes it, because its
       reset cleared the command kind

The first start was stopped at placement, and the RTL changed once more, for the
review below. No RTL file changed after 29c4fc1.

Review of the change
--------------------

The joint transfer, the 8-deep FIFOs, the span limit and the reset-free copies went
to a reviewer who had only the requirements and the plan (doc/design_review.rst,
rows G1 to G6). Row G1 was serious and changed the RTL. An APB reset after an odd
number of commands clears the request toggle, and that edge can reach the take one
clk edge before clk has seen the reset. Release 1.2's take then read a command kind
that the reset had cleared and issued nothing. With a copy that no reset clears it
would have issued the last command again. The crossing test now runs that case, with
clk's view of the reset one or two edges late, and fails on the first mend with
"1 cmd_start and 0 cmd_abort from the reset". The other rows changed the
specification and the integration notes (a source must raise tvalid whenever it
holds a beat, and rst_n should come from a register clocked by clk), or are argued
in the review table.

Global route
------------

The first start that reached detailed routing stopped there::

    Error: drt.tcl, 17 drt: global route has 1 congested gcells

The global-route stage's last incremental route, after its repairs, left one gcell in
channel N at (1425.6, 1072.8) um one track over (usage 17 on 16), with 15 nets
through it, lane 1's among them. Three reroutes of those nets in the stage's own
session, first before and then after its antenna repair, left the same gcell over.
The same reroute in a new session on the saved grt.odb left none. The detailed-route
stage now routes the named nets again in its own session before it judges the
overflow, and the log shows ``drt: rerouting 15 nets through 1 congested gcells``
followed by detailed routing to 0 violations. The reroute stays in the global-route
stage as well, where it did not help this time. Why the stage's own session kept the
overflow was not traced.

Trunk access
------------

The first ECO round stopped on the trunk move::

    Error: eco.tcl, 146 trunk_access: clk_trunk_street has Metal3 off its pins at a via stack at (1434240, 842100) that cannot be moved

That via stack carried Metal3 to another via stack with no pin on it, which is not a
pin-access run that the move can take to Metal5. It is now left in place and reported.
In this pass the move took one Metal3 run to Metal5 and left eight, two of them
between via stacks and six where Metal5 or a Metal4 pad at the pin would come too
close to another net::

    trunk access: 1 Metal3 runs moved, 8 left in place

First sign-off run
------------------

The first whole sign-off run, on the build of 7a21e5e, passed every check that it
finished but one::

    FAIL  clocks       14 of 16 items passed, 466 s
            fail slew/func/typ_1p20V_25C: 232.42 ps (at most 150), u_ratio_unit.stage9_lead[0]$_DFF_PN0_/CLK; 8 of 6375 pins over
            fail slew/shift/typ_1p20V_25C: 232.42 ps (at most 150), u_ratio_unit.stage9_lead[0]$_DFF_PN0_/CLK; 8 of 6375 pins over

It was stopped there, before DRC and LVS had finished. The eight pins were all on
clk_ratio_regs_l0_184, whose buf_16 the tree stage had placed in the spine at (1009,
846) um to drive six registers of the ratio unit in channel N (y about 1060 um) and
two in channel S (y 616 um). At slow they came to 0.265 to 0.285 ns, so the ECO
rounds' threshold of 0.35 ns, the tree's limit, had left them. Sign-off's 150 ps at
typical is what the plan's tree target of 0.23 ns at slow stands for, so the rounds
now judge register clock pins against 0.23 ns. A leaf with a pin over it is split by
the side of its driver that each register lies on. The leaf driver's input net
already had eight loads, so the round moved the driver to the centre of its six
registers in channel N and gave the two in channel S a buf_4 of their own::

    eco: clk_ratio_regs_l0_184_buf moved to the centre of its 6 registers north of it, no room above it
    eco: 2 clock pins on clk_ratio_regs_l0_184 (south of its driver) moved to a buf_4 on clk_ratio_regs_l0_184

ECO rounds
----------

The figures are those of the rounds that were signed off (d01116f). The rounds before
the clock fix came to +0.185 ns of setup and +0.031 ns of hold at fast.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow
     - Hold, slow
     - Hold, fast, func
     - Hold, fast, shift
   * - routed (final.odb)
     - +0.045
     - +0.080
     - +0.010
     - not reported
   * - first round, its own view
     - +0.074
     - +0.108
     - +0.050
     - +0.050
   * - first round, extracted (eco.odb)
     - +0.089
     - +0.099
     - -0.072
     - -0.072
   * - second round, its own view
     - +0.120
     - +0.099
     - +0.050
     - +0.050
   * - second round, extracted (eco2.odb)
     - +0.156
     - +0.103
     - +0.035
     - +0.035

The first round changed 365 nets and the second 48, and the trunk move left the same
eight Metal3 runs in both. The worst routed setup path is the ratio unit's again, from
stage6_reciprocal[9] to low_low_q[26] (+0.045 ns before the rounds), and the new
port-to-port path from rx_b2_tvalid to each tready followed at +0.14 ns, 1.27 ns from
pin to pin through an AND4, a NAND2, two buffers, an inverter and the output buffer.
Setup repair in the rounds only sizes cells, and it did not reach the 0.35 ns target.
The first round's extracted hold at fast (-0.072 ns) fell below its own view by
0.122 ns, more than the rounds allow for, and the second round repaired it.

In shift, the first round started at -0.313 ns of hold at fast, with -14.070 ns in
all, and its shift repair added 9 buffers and took it to +0.050 ns in its own view.
The worst endpoint at the start was a scan enable pin, u_ratio_unit.ratio_q[3]/SCE,
not a crossing. The rounds read the shift constraints with the functional crossing
hold exceptions taken off (``read_shift_constraints: 8 crossing hold exceptions of
func taken off``), and so did the tree and global-route stages' hold repair. The
crossings were repaired at the tree stage, whose shift hold repair started at
-0.752 ns at u_cfg_sync.staged_points[5]/D, a path from the command copy to the
staging registers, with -57.032 ns in all, and added 175 buffers::

    0 |  0 |   0 | 0 | +0.0% | -0.752 | -57.032 | u_cfg_sync.staged_points[5]$_DFFE_PN0P_/D
    final | 0 | 175 | 0 | +0.1% | 0.050 | 0.000 | u_rx_gate.g_fifo[0].entry[193]$_DFFE_PN0P_/SCD

Sign-off and own checks
-----------------------

The whole sign-off run on the build of d01116f, with ``--record``, ended in::

    PASS  clocks       16 of 16 items passed, 515 s
    PASS  drc          3 of 3 items passed, 3828 s
    SIGNOFF PASS rainy_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ninth pass)
     - Tenth pass
   * - setup, slow, func
     - +0.390 ns
     - +0.156 ns (u_ratio_unit.low_low_q[26])
   * - hold, fast, func and shift
     - +0.050 ns
     - +0.035 ns
   * - hold, slow
     - +0.123 ns
     - +0.103 ns
   * - shift hold on a crossing, fast
     - not checked
     - +0.053 ns (u_cfg_sync.command_pl[2] to staged_pl[2])
   * - register clock pin slew, typical
     - 106.6 ps
     - 112.0 ps
   * - power on the steady accumulation, typical
     - 56.6 mW
     - 58.0 mW (10.4 mW in the clock network)
   * - static IR drop
     - 0.25%
     - 0.20% (2.36 mV)
   * - die
     - 4.145 mm2
     - 4.233 mm2, 52.03% utilization
   * - logic cells, flops
     - 44,999, 5,881
     - 46,235, 6,375

The project's own checks (``make own-checks``) passed on the same build except the
clock-tree check::

    FAIL skew func slow_1p08V_125C clk 0.891 ns over 6104 registers and 8 macro pins, earliest u_lane2.u_bank2.u_sram/A_CLK, latest u_ratio_unit.stage9_lead[0]$_DFF_PN0_/CLK, limit 0.60
    FAIL insertion func slow_1p08V_125C clk 2.802 ns from the port to u_ratio_unit.stage9_lead[0]$_DFF_PN0_/CLK, limit 2.70
    FAIL trunk                    9 nets (...); 35 problems

with the same skew and insertion in shift, and 0.514 ns and 1.338 ns at fast.
u_ratio_unit.stage9_lead[0] is one of the two channel-S registers that the ECO round
gave a buf_4 behind the moved leaf driver, so their clock now runs from the spine up
into channel N and back across the macro rows. The move traded the sign-off clocks
failure (232 ps at typical) for these two own-check misses. A split driven from the
leaf's parent net would have avoided the detour, but that net already had eight
loads. There was no time in this session for another round. The power ratio check
failed once inside ``make signoff``, because a second run of the same check on the
same build held its idle folder (``another run is using ... rainy_avg-idle``); run
alone afterwards on the same build it passed at 9.7% (5.019 mW idle over 51.79 mW).
The trunk check fails with 35 pieces, against 30 on release 1.2.

The tenth pass is therefore not signed off. Its hand-off views, layout picture and
recorded figures (runs/signoff.csv) come from this build.

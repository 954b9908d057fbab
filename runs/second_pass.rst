Second pass: whole sign-off run on commit c5b4e08
=================================================

``make signoff NUM_CORES=8`` ran on a clean clone of commit c5b4e08 with an empty
build folder: the lane request registers, the flow's timing at sign-off's RC, the
grown core with the west region at 70%, the hard spine, the subtree-balanced clock
tree with trunk repeaters, and one ECO round that repairs electrical, hold in both
modes and antennas. Synthesis to the ECO's GDS took about 50 minutes, and sign-off
about 40 more, most of it DRC (1,895 s).

::

    SIGNOFF FAIL rainy_avg (not signed off): 20 passed; failed: routing, antenna, drc,
    lvs, parasitics, slack; open: clocks, electrical, record; not applicable: lock,
    frozen, rebuilt, levels, faults

What it showed
--------------

Most of the failures have one cause. The ECO's detailed routing left the trunk net
clk_trunk_west open, without a report from the router::

    fail opens: 1 of 62151 signal nets open: clk_trunk_west (clk_trunk_buf/A on Metal1
      at 1451.330 844.625 um does not reach clk_trunk_west_buf/X)
    fail rules/Min_Area/Metal5: ... clk_trunk_west at 1447.200 844.200 um
    fail slow_1p08V_125C: 1 of 62147 loaded nets have no or partial parasitics
    fail rule/M5.d: 1 of 'Min. Metal5 area (µm²) = 0.144' at (1447.20, 844.20)

The routing, parasitics, LVS and DRC failures are all that open, and the clock
figures downstream of it (the lane and out branches) are not meaningful. The antenna
check passed, and failed only on its pending row, which is now removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass after its ECO
     - Second pass
   * - die
     - 4.10 mm2
     - 4.27 mm2
   * - utilization
     - 53.5%
     - 53.5%
   * - setup, func, slow
     - -0.213 ns
     - -0.535 ns, SRAM A_DOUT to capture register, 7 endpoints
   * - hold, func and shift, fast
     - +0.039 func, -0.357 shift
     - -0.059 ns both, 15 endpoints
   * - hold, shift, slow
     - -0.565 ns (scan_en)
     - +0.040 ns
   * - data slew over 0.75 ns at slow
     - 140 pins, worst 1.382 ns
     - 71 pins, worst 2.79 ns
   * - antenna nets
     - 8
     - 0
   * - IR drop
     - 0.20%
     - 0.22%
   * - power on the workload
     - 53.8 mW, whole run
     - 81.8 mW, steady accumulation window
   * - mutants, all and control
     - 25 of 30, 16 of 20
     - 27 of 30, 16 of 20

Causes found and what changed for the next run
----------------------------------------------

The worst setup path runs from lane 1 bank 2's A_DOUT[7] through a repair buffer
driving 0.55 pF to a capture register far from the pin. The capture registers are
now placed at their pins (runs/floorplan.rst).

The ECO met its 0.15 ns hold margin in its own view and still left -0.059 ns once
extracted. A second ECO round now repeats the repairs on the first round's
extraction, and each round rips up and routes again any net that the round before
left open. Each round also traces the shapes of every clock net after routing and
routes an open one again; on this layout the trace found exactly clk_trunk_west, and
in a trial second round it found the two trunk nets that round left open.

The 71 slew pins and the 434.6 fF loads lie in the street beside the macro rows,
where cells had taken the tracks and nets detoured. The street beside the rows is
now blocked for placement.

The power figure now covers only the steady accumulation (10,038 to 36,749 ns of
the workload run), and the clock tree's delay stages and repeaters add to it; clock
power was 33.4 mW of the 81.8 mW.

Third pass: whole sign-off run on commit ea11774
================================================

``make signoff NUM_CORES=8`` on a clean clone of commit ea11774 with an empty build
folder. Against the second pass (runs/second_pass.rst) it adds the capture registers
at their read data pins, the repeaters on long first-level clock nets, the street
beside the macro rows blocked for placement, and two ECO rounds that rip up and route
again any net left open. It also ran with ``--record`` and wrote its figures to its
clone's runs/signoff.csv.

::

    SIGNOFF FAIL rainy_avg (not signed off): 24 passed; failed: antenna, slack,
    electrical, record; open: clocks; not applicable: lock, frozen, rebuilt, levels,
    faults

DRC (no marker, extra rules included, 2,186 s), LVS, routing and parasitics passed.
The antenna and record checks failed only on pending rows that no longer had a miss
under them, and the hold rows for shift and the capacitance row were in the same
state; those rows are gone from signoff/pending.

What is left
------------

::

    fail setup/func/slow_1p08V_125C: -0.006989 ns (at least 0),
      u_lane2.e4_difference_i[26]$_DFFE_PN0P_/Q to u_lane2.e5_word[50]$_DFFE_PN0P_/D;
      1 of 12426 endpoints miss
    fail slew/func/typ_1p20V_25C: 387.81 ps (at most 150),
      u_lane2.request_update_index[0]$_DFFE_PN0P_/CLK; 23 of 5881 pins over
    fail slew/func/slow_1p08V_125C: 21 pins over; worst _163736_/A1 0.9547 ns

Setup was +0.388 ns after detailed routing and before the ECO rounds. The first
round's hold repair at a 0.15 ns margin inserted 2,833 buffers, and the routed hold
after it was +0.124 ns at fast where the round's view had said 0.15 ns, while setup
fell to -0.017 ns. The second round took setup to -0.007 ns. The margin was set for
the second pass, where one round had to absorb the difference between the repair's
view and the routed result; with a second round it can be smaller.

The clock slew at typical is on the 23 register clock pins of lane 2's request and
E0 registers, which the placer put in channel N (runs/clock_tree.rst). The 21 data
pins over 0.75 ns are lane 1's E2 word outputs and the gates on them, on nets that
the first ECO round changed and routed; the second round's electrical repair saw 15
violations and mended 13 nets in its own view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - setup, func, slow
     - -0.535 ns
     - -0.007 ns, 1 endpoint
   * - hold, worst of both modes and all corners
     - -0.059 ns
     - +0.148 ns (fast)
   * - clock-pin slew at typical
     - 533 ps
     - 388 ps, 23 pins
   * - clock skew and insertion, own check, slow
     - not meaningful (open trunk)
     - 0.460 ns and 2.400 ns before the ECO rounds
   * - data slew over 0.75 ns at slow
     - 71 pins, worst 2.79 ns
     - 21 pins, worst 0.955 ns
   * - capacitance over the limits
     - 7 pins, worst 434.6 fF
     - none
   * - DRC markers
     - 1
     - 0
   * - utilization
     - 53.5%
     - 53.2%
   * - IR drop
     - 0.22%
     - 0.24% (2.85 mV)
   * - power on the steady accumulation, typical
     - 81.8 mW
     - 79.6 mW, 31.7 mW of it in the clock tree
   * - idle over workload, standard cells (own check)
     - 9.6%
     - 9.3% (6.835 over 73.32 mW)

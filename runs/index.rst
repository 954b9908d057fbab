Runs
====

One row a run that decided something. Timing is at the slow corner with the
long-life derates, in ns. Hold is the worst hold slack at the fast corner where the
run repaired hold, else at the slow corner before repair. Area is the standard-cell
area from the run's own report.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first placement, DIV_BITS 18
     - placement
     - -1.605
     - -221
     - not run
     - not run
     - not run
     - not recorded
     - trial_netlist.rst
   * - ratio unit re-pipelined
     - placement
     - -0.855
     - -3.93
     - not run
     - not run
     - not run
     - not recorded
     - trial_netlist.rst
   * - rebuffer chains removed
     - global route estimate
     - -0.107 placed, -4.119 routed
     - -1.78
     - not run
     - 66 in 58 GCells
     - not run
     - not recorded
     - trial_netlist.rst
   * - soft blockage on the spine
     - global route estimate
     - -0.142 placed, -1.354 routed
     - -1.72
     - -0.241 slow, before repair
     - 0
     - not run
     - 678,613 um2 synthesized
     - trial_netlist.rst
   * - DIV_BITS 16
     - repair after placement
     - -0.152
     - -1.12
     - -0.240 slow, before repair
     - not run
     - not run
     - 665,981 um2 synthesized
     - trial_netlist.rst, div_bits.rst
   * - first full pass
     - GDS, sign-off by group
     - -0.655 sign-off (+0.412 in the flow)
     - -4.72 sign-off
     - -0.275 slow, -0.190 fast, -0.567 shift
     - 0
     - 0 router violations; drc in first_signoff.rst
     - 946,698 um2 standard cells, 53.5% with macros
     - first_full_pass.rst, first_signoff.rst
   * - hold ECO on the first full pass
     - ECO database and GDS, sign-off timing
     - -0.213
     - -1.24
     - met in func; -0.565 shift (scan_en)
     - 0
     - 0 router violations
     - 450 cells added
     - first_signoff.rst
   * - second pass, commit c5b4e08, whole sign-off
     - ECO database and GDS, whole sign-off run
     - -0.535 sign-off
     - -0.922 sign-off
     - -0.059 fast, func and shift
     - 0
     - 1 marker (open trunk stub); 0 router violations in the flow
     - 1,034,923 um2 standard cells, 53.5% with macros
     - second_pass.rst, correlation.rst, floorplan.rst, function.rst
   * - third pass, commit ea11774, whole sign-off
     - second ECO round, whole sign-off run
     - -0.007 sign-off
     - -0.007 sign-off
     - +0.148 fast, func and shift
     - 0
     - 0 markers, extra rules included
     - 1,025,263 um2 standard cells, 53.2% with macros
     - third_pass.rst, clock_tree.rst
   * - fourth pass, commit 8e3ba87, whole sign-off
     - second ECO round, whole sign-off run and a release run
     - -0.060 sign-off (flow -0.060)
     - -0.265 sign-off
     - +0.146 fast, func and shift
     - 0
     - 0 markers, extra rules included
     - 1,024,873 um2 standard cells, 53.2% with macros
     - fourth_pass.rst, setup_hold.rst, electrical.rst, correlation.rst
   * - ECO trial on the fourth pass's routed layout (margins, estimates, long nets)
     - first ECO round only
     - +0.293 flow
     - 0
     - +0.029 fast, func and shift
     - 0
     - 0 router violations
     - 150 cells added
     - fifth_pass.rst
   * - clock-wire hold trials on the fifth pass's routed layout
     - first ECO round, stopped by DRT-0218
     - not reached
     - not reached
     - not reached
     - 0
     - 2 router violations (one short against a held clock wire)
     - not recorded
     - fifth_pass.rst
   * - fifth pass, commit b6878ba, whole sign-off of record
     - second ECO round, whole sign-off run and a release run
     - +0.281 sign-off (flow +0.281)
     - 0
     - +0.049 fast, func and shift
     - 0
     - 0 markers, extra rules included
     - 980,798 um2 standard cells, 52.2% with macros
     - fifth_pass.rst, clock_tree.rst, setup_hold.rst, electrical.rst
   * - sixth pass, attempts 1 to 5 in one build folder (clock-wire hold, trunk diodes)
     - first ECO round (1 to 4), global route (5)
     - +0.272 (attempt 1), +0.188 (attempt 3), flow, first round
     - 0
     - -0.153 (attempt 1), +0.021 (attempt 3), fast, flow
     - 0 (2 in attempt 5)
     - 0 router violations (attempts 1 to 4)
     - not recorded
     - sixth_pass.rst
   * - sixth pass, commit af406c3, whole sign-off run (not a release)
     - second ECO round and a whole sign-off run
     - +0.170 sign-off (flow +0.170)
     - 0
     - +0.046 fast, func and shift
     - 0
     - 2 M2.b markers at one spot, extra rules included (sign-off FAIL: routing, drc)
     - 978,731 um2 standard cells, 52.1% with macros
     - sixth_pass.rst
   * - seventh pass, commit c814166, whole sign-off run of record and a release run (release 1.1)
     - second ECO round, whole sign-off run and a release run
     - +0.170 sign-off (flow +0.170)
     - 0
     - +0.046 fast, func and shift
     - 0
     - 0 markers, extra rules included
     - 978,731 um2 standard cells, 52.1% with macros
     - seventh_pass.rst
   * - eighth pass, tree trials t1 to t7 on release 1.1's placement
     - clock tree stage (placement estimates)
     - not timed for setup
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - clock_tree.rst
   * - eighth pass, ECO fanout change on release 1.1's routed database
     - second ECO round
     - +0.453 flow (release 1.1 +0.170)
     - 0
     - +0.046 fast, flow
     - 0
     - 0 router violations
     - not recorded
     - eighth_pass.rst
   * - eighth pass, commit 6c344c4, whole sign-off run (not a release)
     - second ECO round and a whole sign-off run
     - +0.309 sign-off (flow +0.309)
     - 0
     - +0.045 fast, func and shift
     - 0
     - 0 markers, extra rules included (sign-off FAIL: antenna)
     - 907,033 um2 standard cells, 50.4% with macros
     - eighth_pass.rst, clock_tree.rst
   * - ninth pass, outline from the eighth pass's growth (trial, west share 0.70)
     - global route and its repair
     - -0.453 routed estimate (-1.102 before repair)
     - -9.68
     - +0.033 fast
     - 0
     - not run
     - 51.93% projected at placement (50.91% placed)
     - ninth_pass.rst
   * - ninth pass, the same with the west region at its old width (trial, west share 0.73)
     - global route, first repair pass
     - -0.389 routed estimate (-0.993 before repair)
     - -65.6
     - not run
     - 0
     - not run
     - 51.90% projected at placement
     - ninth_pass.rst
   * - ninth pass, commit f8da389, whole sign-off run (not a release)
     - second ECO round and a whole sign-off run
     - +0.348 sign-off (flow +0.348)
     - 0
     - +0.050 fast, func and shift
     - 0
     - 0 markers, extra rules included (sign-off FAIL: clocks, 2 register clock pins at 376.4 ps at typical)
     - 908,165 um2 standard cells, 52.0% with macros
     - ninth_pass.rst
   * - ninth pass, commit e7b80cb, whole sign-off run of record and a release run (release 1.2)
     - second ECO round, whole sign-off run and a release run
     - +0.390 sign-off (flow +0.390)
     - 0
     - +0.050 fast, func and shift
     - 0
     - 0 markers, extra rules included
     - 908,223 um2 standard cells, 52.0% with macros
     - ninth_pass.rst
   * - tenth pass, commit 7a21e5e, first whole sign-off run (stopped)
     - second ECO round and sign-off until clocks failed
     - +0.185 flow
     - 0
     - +0.031 fast, func and shift
     - 0
     - not reached (sign-off FAIL: clocks, 8 register clock pins at 232.42 ps at typical)
     - 52.0% with macros
     - tenth_pass.rst
   * - tenth pass, commit d01116f, whole sign-off run of record (not signed off: own clock-tree check)
     - second ECO round and a whole sign-off run
     - +0.156 sign-off (flow +0.156)
     - 0
     - +0.035 fast, func and shift
     - 0 (one gcell one track over after global route, cleared at detailed route)
     - 0 markers, extra rules included
     - 954,677 um2 standard cells, 52.0% with macros
     - tenth_pass.rst
   * - eleventh pass, commit 9f1d233, whole sign-off run (stopped)
     - second ECO round and sign-off until DRC
     - +0.193 flow
     - 0
     - +0.048 fast, func and shift
     - 0 (one gcell one track over after global route, cleared at detailed route)
     - not reached (sign-off FAIL: routing and LVS, one Metal3 short beside a patch of
       the held trunk)
     - 52% with macros, from the flow
     - eleventh_pass.rst
   * - eleventh pass, commit 4580f55, whole sign-off run (trunk 32 pieces)
     - second ECO round, a whole sign-off run and the own checks
     - +0.193 sign-off (flow +0.193)
     - 0
     - +0.048 fast, func and shift
     - 0 (one gcell one track over after global route, cleared at detailed route)
     - 0 markers, extra rules included
     - 954,180 um2 standard cells, 52.0% with macros
     - eleventh_pass.rst
   * - eleventh pass, commit 01c9122, whole sign-off run of record (trunk 30 pieces) and a release run from df3cbd9 (release 1.3)
     - second ECO round, a whole sign-off run and the own checks
     - +0.193 sign-off (flow +0.193)
     - 0
     - +0.042 fast, func and shift
     - 0 (one gcell one track over after global route, cleared at detailed route)
     - 0 markers, extra rules included
     - 954,099 um2 standard cells, 52.0% with macros
     - eleventh_pass.rst

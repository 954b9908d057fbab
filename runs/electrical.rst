Electrical rules
================

The first pass had 140 data pins over 0.75 ns of slew at the slow corner (worst
1.382 ns), on long routed nets that nothing repaired after global route, and 13 SRAM
A_DOUT pins carried up to 72.4 fF against the view's 64 fF, because the capture
registers were far from the pins.

Fixes
-----

* Each ECO round runs repair_design on the extracted parasitics with the test ports
  free, ahead of its timing repair.
* The capture registers are placed at their read data pins (runs/floorplan.rst):
  mean read data net half-perimeter 17.2 um, worst 24.2 um.
* The street beside the macro rows is blocked for placement, because cells there took
  its tracks and their nets detoured (434.6 fF in the second pass).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Data slew over 0.75 ns, slow
     - Capacitance over a limit
     - Fanout over 8
   * - first pass, after its ECO
     - 140 pins, worst 1.382 ns
     - A_DOUT up to 72.4 fF (64 fF)
     - none
   * - second pass
     - 71 pins, worst 2.79 ns
     - 7 pins, worst 434.6 fF (300 fF)
     - none
   * - third pass
     - 21 pins, worst 0.955 ns
     - none
     - none
   * - fourth pass
     - 41 pins, worst 1.163 ns
     - none
     - none
   * - fifth pass
     - none
     - none
     - none

In the fourth pass the worst pins were on lane 1's read data, whose routes detour
round the SRAM rows, and on one net that a round's repair_design had buffered without
any wire in its view, with antenna diodes at its far end. In the fifth pass each round
estimates the nets that it changes and buffers every net still over a limit on the
extracted parasitics beside its driver (repair_long_nets), and sign-off finds no pin
over any limit (runs/fifth_pass.rst).

In the sixth pass the rounds buffer every routed signal net over 90% of the data
slew limit, not only those over it, and sign-off's worst data pin is 0.673 ns against
0.75 ns, where the fifth pass had 0.720 ns (runs/sixth_pass.rst).

The seventh pass (release 1.1) ends with the same worst data pin, _157891_/B at
0.673 ns, and passes capacitance, fanout and antennas (runs/seventh_pass.rst).

Setup and hold
==============

After its hold ECO the first pass missed setup by 0.213 ns (ratio unit to lane 1's
SRAM address, across the west region) and shift-mode hold by 0.565 ns (scan_en to the
SCE pins), because the ECO repaired hold under the functional SDC only.

Fixes
-----

* The lanes register their SRAM request beside the macros (the one RTL change of the
  pass, commit 9037b68), and lane registers that the placer puts outside their
  channel are moved into it.
* The flow times at sign-off's RC at every stage (runs/correlation.rst), so repair
  sees the same slack that sign-off reads.
* The ECO is two scripted rounds (flow/eco.tcl, flow/eco2.tcl). Each reads the
  parasitics extracted at the end of the stage before, repairs electrical rules with
  the test ports free, setup, hold under the func SDC, hold under the shift SDC
  (scan_en free), and setup again under the func SDC; it then routes, repeats antenna
  repair up to three times, routes any clock net that its shapes show open, and
  extracts. The second round starts from the first round's extraction, because a
  round's own view of the nets it changed has no wires.

Results
-------

Sign-off timing, slow corner for setup, worst corner for hold:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, func
     - Hold, func
     - Hold, shift
   * - first pass, after its ECO
     - -0.213 ns
     - +0.039 ns
     - -0.565 ns
   * - second pass (one round, c5b4e08)
     - -0.535 ns
     - -0.059 ns
     - -0.059 ns
   * - third pass (two rounds, ea11774)
     - -0.007 ns
     - +0.148 ns
     - +0.148 ns
   * - fourth pass (two rounds, 8e3ba87)
     - -0.060 ns
     - +0.146 ns
     - +0.146 ns
   * - fifth pass (two rounds, margins 0.05 and 0.10 ns, b6878ba)
     - +0.281 ns
     - +0.049 ns
     - +0.049 ns

Hold is met in both modes at every corner, and the scan_en misses are gone. Setup is
not met: on the routed database before the ECO rounds the third and fourth passes
had +0.388 and +0.289 ns, and the ECO rounds' hold repair at a 0.15 ns margin took
it below zero. The margin was chosen on the second pass, where a single round had to
absorb the difference between its view and the routed result; with two rounds a
smaller margin, or a setup guard on the hold repair, is the next step. The remaining
path is lane 2's E4 difference through the outlier compare and add into the E5 word.

In the fifth pass each round repairs hold to 0.05 ns and setup to 0.10 ns, with a
0.10 ns setup guard on hold repair, and times the nets that it changes on placement
estimates; the margins come from the fourth pass's measured drift between a round's
view and its routed result (runs/fifth_pass.rst).

In the sixth pass, with the clock nets held, each round's extracted result came
within 0.022 ns of setup and 0.004 ns of hold of its own view (first round +0.148
and +0.050 ns in view, +0.170 and +0.049 ns extracted), where the fifth pass's first
round had parted by 0.273 ns of hold from its clock re-routes. Sign-off: setup
+0.170 ns, hold +0.046 ns at fast (runs/sixth_pass.rst).

In the seventh pass (release 1.1) each round again came within 0.022 ns of setup and
0.004 ns of hold of its own view; sign-off: setup +0.170 ns, hold +0.046 ns at fast.
The 0.111 ns of setup below release 1.0 traces to the same cause in both: the route's
antenna diodes take a ratio unit net (net7062) to 12 pins against the fanout limit
of 8, and the first round's repair splits it with a buf_2 in front of the critical
loads, which costs the worst path 0.516 ns here and 0.403 ns in release 1.0; the
rest comes from the routed stage (runs/seventh_pass.rst, Why setup fell).

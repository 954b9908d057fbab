Outline and floorplan, second pass
==================================

The first pass's die was 2472.96 x 1659.42 um (4.10 mm2) and its final layout came out
at 53.5% utilization, above the 52% that the outline was drawn for. The
specification's die-area goal is 4.15 to 4.35 mm2. The same pass showed the ratio
unit spread over the whole die and long read data nets at the SRAMs.

Outline
-------

The synthesized and scan cells grew 26% to the final layout in the first pass, so
the floorplan stage now adds 28% (flow/settings.tcl). With the lane request
registers in, synthesis gives 45,006 logic cells and 5,881 flops, and the stage
prints::

    synthesized cell area 673112 um2, 5881 flops, scan adds 85364 um2
    projected final cell area 970849 um2 (+28%)
    macro area 1200819 um2
    core 2503.20 x 1670.76 um at 52% projected utilization

With the margins the die is 2523.36 x 1693.44 um, 4.27 mm2, inside the goal.

Regions
-------

Cause. The plan gave the west and east regions equal widths. A labelling pass over
the repaired netlist (registers by unit name, every other cell by the unit of most
of its neighbours) measured about 430,000 um2 of west units (input gate and ratio
unit) and 120,000 um2 of east units (readout, register file, crossings and engine
control). The west region could not hold its units at the placement density, and
the placer spread the ratio unit over both channels and the east region.

Fix. The west region now takes 70% of the width beside the quads
(``west_share`` in flow/settings.tcl), so the street and the TopMetal1 pair that
feeds it move east. The floorplan check judges the street's place by that share.

.. list-table::
   :header-rows: 1

   * - Figure (repaired placement, same netlist)
     - Equal regions
     - West 70%
   * - west and east region widths
     - 447.1 and 447.1 um
     - 625.92 and 268.16 um
   * - placed setup WNS, slow, with sign-off's RC scale
     - -0.813 ns
     - -0.200 ns
   * - west-unit registers in the west region
     - 1,322 of 2,435
     - 1,763 of 2,435
   * - west-unit registers in the channels and the east region
     - 1,051
     - 672
   * - east-unit registers in the east region
     - 1,086 of 1,150
     - 422 of 1,150

Units are not held to their regions yet, and the narrower east region lost most of
its registers to channel S. Fences were tried in global placement: an EXCLUSIVE
region per unit, and then INCLUSIVE regions, both stopped with::

    [INFO GPL-0019] Utilization:                  -161.140 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

because the placer charges the whole design's fixed area (the eight macros and
their halos, 1.31 mm2) to each region. Moving each unit's cells into its region after
global placement, by scaling the unit's outline onto the region, kept the cells'
order but gave -19.7 ns of placed setup after legalization, so it was dropped. This
item stays open.

Spine
-----

The spine has a hard blockage from the macro stage on, in two pieces on each side of
the street with a 20 um gap over the middle of each macro column for a trunk
repeater. The clock tree and global-route stages no longer add and remove blockages
of their own.

Capture registers
-----------------

Each register that an SRAM's A_DOUT pin drives is moved, after global placement, to
just outside the macro's halo level with its pin, and legalization spreads them
along the rows there (flow/place.tcl). On the same netlist and floorplan:

.. list-table::
   :header-rows: 1

   * - Read data nets (512)
     - Before
     - After
   * - mean half-perimeter
     - 59.8 um
     - 17.2 um
   * - worst half-perimeter
     - 252.5 um
     - 24.2 um
   * - placed setup WNS
     - -0.200 ns
     - -0.200 ns

Floorplan check on a routed database
------------------------------------

scripts/check_floorplan.tcl stopped at ``$wire getShapes`` on a routed database. It
now reads routed wires with the wire decoder, each path and via by its top layer,
and leaves fill cells out of utilization. On the first pass's ECO database it read
58,846 cells, 53.7% utilization and 58,813 routed nets with no signal shape above
Metal5. The make target check-floorplan-final runs it on the final database among
the own checks; CI still runs it on the repaired placement. The new street rule was
seen to fail on the first pass's placement (west region 421.92 um against 70% of
843.84 um).

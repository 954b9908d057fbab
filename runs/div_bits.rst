DIV_BITS trial synthesis
========================

DIV_BITS sets the width of the reciprocal, and so of the Newton multiplies and of
the final N·Y multiply. Each setting was synthesized with the flow's synthesis
script (flow/synth.tcl, the same ABC script and clock gating as the flow) on the
full RTL. Logic cells leave out buffers and ties.

.. list-table::
   :header-rows: 1

   * - DIV_BITS
     - Logic cells
     - Flops
     - ABC buffers
   * - 16
     - 45,024
     - 5,740
     - 46,434
   * - 17
     - 45,445
     - 5,752
     - 46,874
   * - 18
     - 46,441
     - 5,764
     - 47,880
   * - 19
     - 47,028
     - 5,776
     - 48,475
   * - 20
     - 47,753
     - 5,788
     - 49,223

The planned figure was about 32,000 logic cells. No setting comes near it:
DIV_BITS moves the count by only 6% across the allowed range, because the
reciprocal is computed once a bin and most cells sit in the lanes, the FIFOs, the
complex product and the N·Y multiply. DIV_BITS = 16 comes nearest and is the
design's setting. The reference model's precision table (tests/test_model.py)
gives a worst ratio error of about 1.02 LSB against the exact value at 16, 0.66
at 18 and 0.60 at 20, so the ratios stay rounded to 16 bits within about one LSB.

Every count is below the sign-off setting of 64,000 cells and far below the
size check's 96,000.

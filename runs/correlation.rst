Timing correlation between the flow and sign-off
================================================

On the first full pass the final stage reported +0.412 ns of setup slack at the slow
corner, while sign-off read -0.655 ns on the same database (runs/first_signoff.rst).
A session that read the flow's SPEF afresh gave -0.245 ns, a third figure.

Cause
-----

Two things differed. First, the final stage called ``extract_parasitics`` and then
timed the design in the same session. The timer does not take extracted parasitics
from that command alone, so the +0.412 ns was the placement estimate, not the routed
wires. Second, sign-off extracts once with the platform's nominal rules and the
technology LEF's via resistance (20 ohm a cut on Via1 to Via4, where the platform's
RC script sets 2 ohm), and then scales capacitance by 1.12 for the slow corner (max RC)
and 0.88 for the fast corner (min RC). The flow's SPEF was nominal and was read for
both corners, which explains the -0.245 ns.

Fix
---

The flow now extracts as sign-off does and writes ``NAME.spef``, makes a copy for each
corner with ``*C_UNIT 1.12 PF`` or ``*C_UNIT 0.88 PF``, and reads each copy back with
``read_spef -corner`` before any report (``extract_corners`` and ``read_corner_spefs``
in flow/backend.tcl). The ECO reads the final stage's corner copies the same way. The
estimates at placement, clock tree and global route use the platform's per-layer RC
with the same capacitance scale per corner and the LEF's via resistance
(``set_corner_rc`` in flow/common.tcl). A stage with only the slow libraries loaded
takes the slow scale.

Result on the first pass's final database
-----------------------------------------

The final database of the first pass (commit 0780ca9) was loaded with both corners,
extracted with the new procedure, and timed twice in one session: once right after
``extract_parasitics`` and once after the corner copies were read. The sign-off
figures are from the first pass's sign-off run on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extraction only
     - Flow, corner SPEF read
     - Sign-off
   * - setup, func, slow
     - +0.412 ns
     - -0.655 ns
     - -0.655 ns
   * - hold, func, slow
     - -0.306 ns
     - -0.275 ns
     - -0.275 ns
   * - hold, func, fast
     - -0.135 ns
     - -0.190 ns
     - -0.190 ns

With the corner copies read, the flow agrees with sign-off to the picosecond at these
three points. The placement estimate with scaled capacitance is more pessimistic than
before: the first pass's repaired placement read -0.152 ns with the platform's nominal
RC, and the same database reads -0.514 ns with the slow scale and the LEF's vias.

Result on the fourth pass
-------------------------

On the fourth pass (runs/fourth_pass.rst) the second ECO round's own summary and
sign-off read the same database, eco2.odb:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, second ECO round
     - Sign-off
   * - setup, func, slow
     - -0.060 ns
     - -0.059865 ns
   * - hold, func, slow
     - +0.353 ns
     - +0.353338 ns
   * - hold, func, fast
     - +0.146 ns
     - +0.146146 ns
   * - hold, shift, fast
     - +0.146 ns
     - +0.146138 ns

Every figure agrees to within 1 ps, against the 30 ps asked for. Typical-corner
figures were not compared, because the flow loads only the slow and fast corners.

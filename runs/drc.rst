DRC with the extra rules
========================

In the first pass the kit's front-end, back-end and well decks gave no marker on the
layout before the hold ECO, but the extra rules had not finished, so DRC had no
verdict and was not run on the ECO's GDS.

Run
---

``signoff run signoff/rainy_avg.toml --only drc -j 3`` on the first pass's ECO GDS
(eco.gds of commit 0780ca9), with ``patience = 4`` as committed. Sign-off streamed
the GDS against the database, then ran the main, well and extra decks::

    gds/wires  0 shapes of the database are missing from the GDS
    gds/cells  0 cells differ between the GDS and the database
    deck       ran 862 KLayout rules
    drc_violations 0
    note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    note: density was not checked

The check took 2,066 s on three threads, within its time-out. Its only failing item
was the pending row for DRC itself, which sign-off fails once nothing under it
fails, so the row was removed. No waiver is used.

The second pass's layouts are judged by the whole sign-off runs recorded in
runs/second_pass.rst.

The sixth pass's whole run (runs/sixth_pass.rst) has two M2.b markers at one spot,
(1343.04, 552.93) um: a signal wire 0.125 um from a Metal2 patch of a leaf clock net
that the ECO's clock-wire hold did not carry. They stood in signoff/pending until the
seventh pass.

The seventh pass (release 1.1) holds only the nets with a non-default rule, and its
whole run's DRC, the extra rules included, has 0 markers over 862 rules (2,560 s on 12
threads in its first start). The routing and DRC rows left signoff/pending
(runs/seventh_pass.rst).

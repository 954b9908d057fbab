# Second hold and setup round on the routed database
# Nets that the first round changed are timed without wires until routed, and some
# hold paths came out below the repair's margin once extracted, so the round runs
# again from the first round's layout and parasitics.
set ::env(ECO_FROM) eco
set ::env(ECO_TO) eco2
source [file join [file dirname [info script]] eco.tcl]

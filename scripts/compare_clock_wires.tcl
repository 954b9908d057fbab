# Clock wires of one stage's database against another's
# The ECO rounds compare their clock nets' wires in the session that routes them
# (flow/clock_wires.tcl). This script makes the same comparison between two saved
# databases, in two sessions: the first records the clock wires of the earlier
# database, the second compares the later one with that record. A changed net with a
# non-default rule, a clock net without wire, an open one or a narrow wire is a miss;
# changed leaf nets with the default rule are listed.
# Run: make compare-clock-wires CLOCK_WIRES_BEFORE=final CLOCK_WIRES_AFTER=eco
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] .. flow clock_wires.tcl]

set step $::env(CLOCK_WIRES_STEP)
set database $::env(CLOCK_WIRES_DB)
set record_file $::env(CLOCK_WIRES_RECORD)
if {![file exists $database]} {
  error "compare_clock_wires: no database $database"
}
read_db $database
if {$step eq "record"} {
  write_clock_wire_record [clock_wire_record] $record_file
  puts "compare_clock_wires: clock wires of $database recorded in $record_file"
} elseif {$step eq "compare"} {
  puts "compare_clock_wires: $database against $record_file"
  compare_clock_wires [read_clock_wire_record $record_file] $::env(CLOCK_WIRES_REPORT)
  puts "compare_clock_wires: PASS"
} else {
  error "compare_clock_wires: CLOCK_WIRES_STEP is record or compare, not $step"
}

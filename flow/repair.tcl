# Repair and placed timing
source [file join [file dirname [info script]] common.tcl]

load_stage chains
set reports $::out_dir/reports
file mkdir $reports

# One tie cell a load
# Synthesis leaves a single tie cell of each kind, which drives every SRAM's tied pins.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Electrical repair
# The margins leave room for the moves of timing repair and legalization.
estimate_parasitics -placement
release_test_ports
repair_design -slew_margin 20 -cap_margin 20
hold_test_ports
global_connect

# Setup repair
repair_timing -setup -setup_margin 0 -max_utilization 70

# Rebuffer chains
# repair_timing can string dozens of rebuffer cells in series on one path (39 ahead of
# one clock gate's GATE pin) and then give up on it. Every rebuffer
# that drives only another rebuffer is removed, and a second pass resizes without
# buffering. remove_buffers with no names would strip every buffer.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
    lappend chained [$inst getName]
  }
}
puts "repair: [llength $chained] chained rebuffers removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
repair_timing -setup -setup_margin 0 -max_utilization 70 -skip_buffering
global_connect

# Legal placement
detailed_placement
check_placement -verbose
optimize_mirroring

# Placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set out [open $reports/place_summary.rpt w]
puts $out "worst slack (setup) [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $out "total negative slack (setup) [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $out "worst slack (hold) [sta::format_time [sta::worst_slack_cmd min] 3] ns"
close $out
report_design_area >> $reports/place_summary.rpt
puts [exec cat $reports/place_summary.rpt]

save_stage repair

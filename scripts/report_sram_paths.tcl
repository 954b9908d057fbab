# SRAM read to capture register slack, each macro on its own
source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(STAGE)
load_stage $stage
estimate_parasitics -placement

set report [open $::out_dir/reports/${stage}_sram_read.rpt w]
puts $report [format "%-24s %10s  %s" macro "slack ns" endpoint]
set worst 1e9
foreach key [lsort [dict keys [find_srams]]] {
  set inst [dict get [find_srams] $key]
  set name [$inst getName]
  set path [find_timing_paths -through [get_pins $name/A_DOUT*] -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    error "no timed path from $name/A_DOUT"
  }
  set slack [get_property [lindex $path 0] slack]
  set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
  puts $report [format "%-24s %10.3f  %s" $name $slack $endpoint]
  set worst [expr {min($worst, $slack)}]
}
puts $report [format "worst SRAM read slack %.3f ns" $worst]
close $report
puts "sram_read: worst slack [format %.3f $worst] ns"

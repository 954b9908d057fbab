# Detailed route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners grt
set reports $::out_dir/reports
file mkdir $reports

if {[file exists $reports/grt_congestion.rpt]} {
  set overflow [route_violations $reports/grt_congestion.rpt]
} else {
  set overflow 0
}
if {$overflow > 0} {
  error "drt: global route has $overflow congested gcells"
}

# Signals stay on Metal2 to Metal5, with Metal1 for pin access, below the TopMetal1
# supply straps.
if {![grt::have_routes]} {
  error "drt: no global route in grt.odb"
}
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
route_stage drt 0

# Antenna rounds
# The ECO rounds hold the clock nets with a non-default rule, so they cannot give
# those nets a diode. In the eighth pass two double-width nets into a balance chain's
# buf_2 left the rounds over the Metal4 ratio (286.75 and 259.00 against 200), so every
# net over the rule gets its diodes here, before any wire is held.
set antenna_nets [antenna_rounds drt 0]

# The database is written ahead of extraction, which drops the router's patches.
save_stage drt

# Extracted timing
extract_corners drt
read_sdc $::sdc_file
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow \
  -fields {slew capacitance fanout} > $reports/drt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast \
  > $reports/drt_hold.rpt
report_stage drt "router violations [route_violations $reports/drt_violations.rpt]" \
  "antenna nets $antenna_nets"

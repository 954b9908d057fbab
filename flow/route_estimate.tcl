# Global route on the placed design, for congestion and timing with routed wires
source [file join [file dirname [info script]] common.tcl]

load_stage repair
set reports $::out_dir/reports
file mkdir $reports

# Routing resources
# Metal2 and Metal3 give up more of their tracks, which keeps the detailed router
# off the crowded lower layers on IHP.
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -verbose -allow_congestion \
  -congestion_report_file $reports/route_estimate_congestion.rpt \
  -congestion_iterations 30

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $reports/route_estimate_setup.rpt
set out [open $reports/route_estimate_summary.rpt w]
puts $out "worst slack (setup) [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $out "total negative slack (setup) [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
close $out
puts [exec cat $reports/route_estimate_summary.rpt]

save_stage route_estimate

# Global route, antenna repair and routed timing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners cts
set reports $::out_dir/reports
file mkdir $reports

# Routing resources
# The clock range binds every clock net that drives no register, so the trunk and the
# tree's upper levels run on Metal4 and Metal5 while the leaves stay on the signal
# layers. Metal2 and Metal3 give up more of their tracks, which keeps the detailed
# router off the crowded lower layers on IHP.
set block [ord::get_db_block]
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
  -clock $::clock_min_layer-$::max_signal_layer
foreach {layer adjustment} $::layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Diodes at the trunk's sinks
# In the fifth pass the detailed route left clk_trunk_street over the antenna rule at
# clk_trunk_east_buf/A (cumulative Metal4 ratio 431.88 against 200). The ECO's
# antenna repair then gave it a diode and destroyed its wire, and the router laid it
# again with about 2.6 mm of Metal5 to the east edge and back. So every buffer input on
# a net with the trunk's rule gets a diode beside it before global routing, and the
# trunk is routed once with its diodes. The only trunk pin over the rule in these
# routes was a buffer input, and root gates get none: with diodes beside them as
# well, the router laid 0.2 um Metal3 on the street trunk 3.8 um from lane N's gate,
# which the trunk rule does not allow. Only the diodes move in legalization.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set diode_master [[ord::get_db] findMaster $::antenna_diode]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
set trunk_diodes 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $trunk_rule} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master trunk_diode_$trunk_diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr trunk_diodes
  }
}
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "grt: $trunk_diodes diodes at the buffer inputs on trunk nets"

# The stage keeps a congested route for inspection, and detailed routing refuses it.
# The router writes its congestion report only when some gcell overflows.
file delete -force $reports/grt_congestion.rpt
global_route -verbose -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $reports/grt_congestion.rpt
set overflow 0
if {[file exists $reports/grt_congestion.rpt]} {
  set overflow [route_violations $reports/grt_congestion.rpt]
}

# The router drops a net's rule where it cannot clear an overflow otherwise (GRT-0273).
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    incr trunk_nets
  }
}
# Port budgets follow the mean clock arrival, so the SDC is read again once the wires
# are estimated.
estimate_parasitics -global_routing
read_sdc $::sdc_file
report_stage grt_routed "congested gcells $overflow" "nets with the trunk rule $trunk_nets"

# Routed repair
# Routed wires detour round the macro rows, so slew, setup and hold are repaired again
# with their parasitics.
release_test_ports
repair_design -slew_margin 20 -cap_margin 20
hold_test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion.rpt

estimate_parasitics -global_routing
read_sdc $::sdc_file
repair_both_corners
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion.rpt
check_placement -verbose
global_connect
if {[file exists $reports/grt_congestion.rpt]} {
  set overflow [route_violations $reports/grt_congestion.rpt]
}

# Antennas
repair_antennas $::antenna_diode -iterations 5 -ratio_margin $::antenna_margin
check_antennas -report_file $reports/grt_antenna.rpt
global_connect

# Routed timing
estimate_parasitics -global_routing
read_sdc $::sdc_file
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow \
  -fields {slew capacitance fanout} > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast \
  > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_clock_skew -setup -scenes slow > $reports/grt_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/grt_skew.rpt
report_clock_latency -scenes slow >> $reports/grt_skew.rpt
report_clock_slew $reports/grt_clock_slew.rpt
report_stage grt "congested gcells $overflow" "nets with the trunk rule $trunk_nets"

save_stage grt

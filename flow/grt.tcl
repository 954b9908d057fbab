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
# again with about 2.6 mm of Metal5 to the east edge and back. So every input pin on a
# net with the trunk's rule gets a diode before global routing, and the trunk is
# routed once with its diodes. With diodes at the buffer inputs only, lane N's root
# gate took the same 431.88 ratio. A diode that the legalizer put a row away from its
# gate made the router lay 0.2 um Metal3 on the street trunk 3.8 um from the gate,
# which the trunk rule does not allow, so a root gate's diode is fixed against the
# gate on the same row, on the side nearer the pin, and the legalizer moves the
# neighbour that was there. A side that a fixed cell, a blockage or the core's edge
# takes is not used. A buffer's diode, and a gate's with both sides taken, is placed
# at its pin and legalized with every other cell locked. Fixing the buffers' diodes
# as well moved more neighbours and left 2 or 3 gcells over capacity in global
# routing (five trials), where this left none.
proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc diode_spot {inst pin_box width taken core} {
  set cell [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set left [list [expr {[$cell xMin] - $width}] [$cell yMin] [$cell xMin] [$cell yMax]]
  set right [list [$cell xMax] [$cell yMin] [expr {[$cell xMax] + $width}] [$cell yMax]]
  set sides [expr {$pin_x - [$cell xMin] <= [$cell xMax] - $pin_x ? [list $left $right] : [list $right $left]}]
  foreach side $sides {
    lassign $side x1 y1 x2 y2
    if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
      continue
    }
    set free 1
    foreach box $taken {
      if {[boxes_overlap $side $box]} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $x1 $y1]
    }
  }
  return {}
}

set trunk_rule [$block findNonDefaultRule clock_trunk]
set diode_master [[ord::get_db] findMaster $::antenna_diode]
set diode_width [$diode_master getWidth]
set core [$block getCoreArea]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set trunk_diodes 0
set fixed_diodes 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $trunk_rule} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master trunk_diode_$trunk_diodes]
    [$diode findITerm A] connect $net
    set spot {}
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set spot [diode_spot $inst $box $diode_width $taken $core]
    }
    if {[llength $spot] == 2} {
      $diode setOrient [$inst getOrient]
      $diode setLocation {*}$spot
      $diode setPlacementStatus FIRM
      set placed_box [$diode getBBox]
      lappend taken [list [$placed_box xMin] [$placed_box yMin] [$placed_box xMax] [$placed_box yMax]]
      incr fixed_diodes
    } else {
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
    }
    incr trunk_diodes
  }
}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[string match trunk_diode_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [string match trunk_diode_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set under_diode 0
  foreach fixed $fixed_boxes {
    if {[boxes_overlap $box $fixed]} {
      set under_diode 1
      break
    }
  }
  if {!$under_diode} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "grt: $trunk_diodes diodes at the inputs on trunk nets, $fixed_diodes of them against their gate"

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

# Leftover overflow
# The last congestion report comes from before the antenna repair, which moves
# routes for its jumpers and diodes. In the tenth pass it named one gcell one track
# over in channel N, which the detailed-route stage refused. Every net that the
# report names through a congested gcell is routed again with the others' usage in
# place, and the report is written anew. The report writes a bus bit's net with the
# escaped brackets of its database name, so its items are split on white space and
# not read as a Tcl list, which would drop the escapes.
for {set round 1} {$overflow > 0 && $round <= 3} {incr round} {
  set names {}
  set in [open $reports/grt_congestion.rpt]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach item [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $item -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $in
  set names [lsort -unique $names]
  puts "grt: rerouting [llength $names] nets through $overflow congested gcells"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "grt: the congestion report names net $name, which the database does not hold"
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  file delete -force $reports/grt_congestion.rpt
  global_route -end_incremental -congestion_report_file $reports/grt_congestion.rpt
  set overflow 0
  if {[file exists $reports/grt_congestion.rpt]} {
    set overflow [route_violations $reports/grt_congestion.rpt]
  }
}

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

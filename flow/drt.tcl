# Detailed route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners grt
set reports $::out_dir/reports
file mkdir $reports

# Overflow left by global routing
# In the tenth pass the global-route stage's own reroutes left one gcell in channel
# N one track over, while the same reroute in a new session on its saved database
# left none. The nets that the stage's report names are therefore routed again here,
# as in the global-route stage, with the report's items split on white space, and
# detailed routing starts only once no gcell is over.
set overflow 0
if {[file exists $reports/grt_congestion.rpt]} {
  set overflow [route_violations $reports/grt_congestion.rpt]
  file copy -force $reports/grt_congestion.rpt $reports/drt_congestion.rpt
}
if {$overflow > 0} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
    -clock $::clock_min_layer-$::max_signal_layer
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set block [ord::get_db_block]
  for {set round 1} {$overflow > 0 && $round <= 3} {incr round} {
    set names {}
    set in [open $reports/drt_congestion.rpt]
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
    puts "drt: rerouting [llength $names] nets through $overflow congested gcells"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "drt: the congestion report names net $name, which the database does not hold"
      }
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    file delete -force $reports/drt_congestion.rpt
    global_route -end_incremental -congestion_report_file $reports/drt_congestion.rpt
    set overflow 0
    if {[file exists $reports/drt_congestion.rpt]} {
      set overflow [route_violations $reports/drt_congestion.rpt]
    }
  }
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

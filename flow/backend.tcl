# Settings and sessions of the stages from the clock tree on

# Corners
set ::fast_libs [list \
  $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $::platform_dir/lib/${::sram_master}_fast_1p32V_m55C.lib]

# Clock tree
# The trunk, the root gates' first buffers, the branch heads and the first-level
# repeaters drive long double-width wires.
set ::clock_buffer sg13g2_buf_16
set ::clock_cluster_size 8
# Each tree driver is the smallest of these whose load, its pins and a star of wire to
# them at the mean of Metal4 and Metal5 (pF per um), stays within the figure beside it,
# where its slew at slow is about 0.17 ns before wire resistance. Eight register clock
# pins (23 fF) and a 40 um cluster make a buf_4 leaf. Above the leaves a driver is at
# least a buf_8, which is 0.05 ns faster than a buf_4 at the same load: every register
# below pays a level's delay, and its power is shared by 8 leaves or more.
set ::clock_leaf_loads {sg13g2_buf_4 0.10 sg13g2_buf_8 0.20 sg13g2_buf_16 0.40}
set ::clock_level_loads {sg13g2_buf_8 0.20 sg13g2_buf_16 0.40}
set ::clock_wire_capacitance 0.00012
set ::clock_tree_buffer sg13g2_buf_8
# Balance stages, about 0.10 ns each at slow
set ::clock_delay_buffer sg13g2_buf_2
set ::clock_stage_delay 0.10
set ::clock_slew_target 0.23
set ::root_gates {
  u_cg_ratio.u_cell west
  u_cg_lane_n.u_cell channel_n
  u_cg_lane_s.u_cell channel_s
  u_cg_out.u_cell east
}

# Timing repair
set ::hold_margin 0.05
set ::repair_utilization 75

# Routing
set ::clock_min_layer Metal4
# Metal4 and Metal5 keep more of their tracks than the usual 0.15, because the upper
# clock tree on them crowded the west end of the spine by one track (11 gcells).
set ::layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.05 Metal5 0.05}
set ::antenna_diode sg13g2_antennanp
set ::antenna_margin 30
set ::route_seed 42

# Fill
set ::plain_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Stage with both corners loaded
proc load_corners {name} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::out_dir/$name.odb
  read_sdc $::sdc_file
  set_corner_rc
  set_dont_use $::dont_use_cells
}

# Stage summary at both corners, written and printed
proc report_stage {name args} {
  set reports $::out_dir/reports
  file mkdir $reports
  set out [open $reports/${name}_summary.rpt w]
  foreach corner {slow fast} {
    puts $out [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  foreach line $args {
    puts $out $line
  }
  close $out
  report_design_area >> $reports/${name}_summary.rpt
  puts [exec cat $reports/${name}_summary.rpt]
}

# Rebuffer chains
# repair_timing can string dozens of rebuffer cells in series on one path and then give
# up on it. Every rebuffer that drives only another rebuffer is removed. remove_buffers
# with no names would strip every buffer, the clock tree too.
proc remove_rebuffer_chains {} {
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
  puts "[llength $chained] chained rebuffers removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# Setup and hold repair at both corners
# Hold is repaired with scan_en free, so that the shift paths get their buffers too,
# and then under the shift constraints.
proc repair_both_corners {} {
  repair_timing -setup -setup_margin 0 -max_utilization $::repair_utilization
  if {[remove_rebuffer_chains] > 0} {
    repair_timing -setup -setup_margin 0 -max_utilization $::repair_utilization -skip_buffering
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::hold_margin -max_utilization $::repair_utilization
  set_case_analysis 0 [get_ports scan_en]

  # Only the shift constraints time hold between clk and apb_pclk.
  read_shift_constraints
  repair_timing -hold -hold_margin $::hold_margin -max_utilization $::repair_utilization
  unset_case_analysis [get_ports test_mode]
  read_sdc $::sdc_file
}

# Clock slew against the tree's target, the worse of both corners
# Every pin of every net in the clock network is read.
proc report_clock_slew {file} {
  set out [open $file w]
  set pins 0
  set over 0
  set worst 0.0
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      incr pins
      set worst [expr {max($worst, $slew)}]
      if {$slew > $::clock_slew_target} {
        puts $out [format "%-60s %.3f" [get_full_name $pin] $slew]
        incr over
      }
    }
  }
  puts $out [format "clock pins %d, worst slew %.3f ns, %d over %.2f ns" \
    $pins $worst $over $::clock_slew_target]
  close $out
}

# Parasitics from the routed wires, as sign-off extracts them
# One extraction with the nominal rules and the LEF's via resistance gives NAME.spef.
# Its copies for the corners scale capacitance as sign-off does. The timer uses
# extracted parasitics only once they are read back as SPEF, so each copy is read
# for its corner.
proc extract_corners {name} {
  dict for {layer ohms} [cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  read_corner_spefs $name
}

proc read_corner_spefs {name} {
  set in [open $::out_dir/$name.spef]
  set text [read $in]
  close $in
  dict for {corner scale} $::rc_scale {
    set start [string first "*C_UNIT 1 PF" $text]
    if {$start < 0} {
      error "$name.spef has no *C_UNIT 1 PF line"
    }
    set out [open $::out_dir/${name}_$corner.spef w]
    puts -nonewline $out [string replace $text $start [expr {$start + 11}] "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $corner $::out_dir/${name}_$corner.spef
  }
}

# Nets whose parasitics are partial once the corner SPEFs are read
# A net that the router left open is extracted in pieces, and the timer reports its
# driver as partially annotated.
proc open_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets {}
  set partial 0
  foreach line [split $text "\n"] {
    if {[regexp {partially unannotated drivers} $line]} {
      set partial 1
    } elseif {[regexp {unannotated drivers} $line]} {
      set partial 0
    } elseif {$partial && [regexp {^ (\S+)$} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin ne ""} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $nets]
}

# Detailed route of a stage
# With held set, the routed clock nets with a non-default rule keep their wires
# through the route (clock_wires.tcl).
proc route_stage {stage held} {
  if {$held} {
    hold_clock_wires
  }
  detailed_route -or_seed $::route_seed -output_drc $::out_dir/reports/${stage}_violations.rpt -verbose 1
  if {$held} {
    release_clock_wires
  }
}

# Antenna rounds
# Every net over the rule gets its diodes and the router runs again, up to three
# times. Only the diodes move in legalization. Returns the nets left over the rule.
proc antenna_rounds {stage held} {
  set block [ord::get_db_block]
  set report $::out_dir/reports/${stage}_antenna.rpt
  for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas -report_file $report]
    puts "$stage: antenna round $round, $antenna_nets nets"
    if {$antenna_nets == 0} {
      break
    }
    set placed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
      }
    }

    # A diode on a held clock net is fine, but the repair stops on a dont_touch net.
    set clock_nets {}
    if {$held} {
      foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend clock_nets $net
        }
      }
      hold_clock_wires 0
    }
    repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_margin
    if {$held} {
      release_clock_wires 0
    }
    foreach net $clock_nets {
      $net setDoNotTouch 1
    }

    foreach inst $placed {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    route_stage $stage $held
  }
  return [check_antennas -report_file $report]
}

# Violations in the detailed router's report
proc route_violations {file} {
  set count 0
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $in
  return $count
}

# Clock nets whose routed shapes do not join all of their pins
# Shapes on one layer join where they touch, a via joins its two layers, and a pin
# joins the shapes over it on its own layers. The detailed router in an ECO round has left trunk
# nets open without a report.
proc open_clock_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set levels [list [[$shape getTechLayer] getRoutingLevel]]
        }
        lappend shapes [list $levels $box]
      }
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set pin_levels {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
            lappend pin_levels [$layer getRoutingLevel]
          }
        }
      }
      lappend shapes [list pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lsort -unique $pin_levels]]
    }
    set count [llength $shapes]
    set parent {}
    for {set i 0} {$i < $count} {incr i} {
      lappend parent $i
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $shapes $i] levels_i box_i pins_i
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] levels_j box_j pins_j
        if {$levels_i eq "pin" && $levels_j eq "pin"} {
          continue
        }
        set joined 0
        if {$levels_i eq "pin"} {
          foreach level $pins_i {
            if {$level in $levels_j} {
              set joined 1
            }
          }
        } elseif {$levels_j eq "pin"} {
          foreach level $pins_j {
            if {$level in $levels_i} {
              set joined 1
            }
          }
        } else {
          foreach level $levels_i {
            if {$level in $levels_j} {
              set joined 1
            }
          }
        }
        if {!$joined} {
          continue
        }
        lassign $box_i ax1 ay1 ax2 ay2
        lassign $box_j bx1 by1 bx2 by2
        if {$ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} {
          continue
        }
        set root_i $i
        while {[lindex $parent $root_i] != $root_i} {
          set root_i [lindex $parent $root_i]
        }
        set root_j $j
        while {[lindex $parent $root_j] != $root_j} {
          set root_j [lindex $parent $root_j]
        }
        lset parent $root_i $root_j
      }
    }
    set roots {}
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $shapes $i 0] ne "pin"} {
        continue
      }
      set root $i
      while {[lindex $parent $root] != $root} {
        set root [lindex $parent $root]
      }
      dict set roots $root 1
    }
    if {[dict size $roots] > 1} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Long routed nets over the slew or capacitance limit
# repair_design buffers a net by its Steiner tree, so it misses a route that detours
# round the SRAM rows (0.27 pF on a 460 um read bus bit, 0.90 ns of slew). Each signal
# net still over a limit gets a buf_8 beside its driver for the loads more than 100 um
# away, or for every load where none is that far.
proc repair_long_nets {prefix} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "repair_long_nets: no pin $name"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      puts "repair_long_nets: $name has no cell driver, left as it is"
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > [micron 100]} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      set far $loads
    }
    set pins [lmap iterm $far {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [to_micron $driver_x] [to_micron $driver_y]] \
      -buffer_name ${prefix}_drive_$count -net_name ${prefix}_drive_net_$count
    incr count
  }
  puts "repair_long_nets: $count of [dict size $nets] nets buffered"
  return $count
}

# Floorplan targets and unit placement figures on a placed database and the flow settings
# Run: FLOORPLAN_DB=build/rainy_avg/place.odb openroad -no_init -exit scripts/check_floorplan.tcl
# CELL_GROWTH is the cell area still to come. It defaults to the flow's figure for a
# repaired placement; give 0 for a final database.

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $root/build/platform/ihp-sg13g2
}
source $root/flow/settings.tcl

# Targets of the specification
set target_utilization 0.52
set target_aspect 1.5
set aspect_tolerance 0.05
set target_street 40.0
set target_west_share 0.70
set top_signal_layer Metal5
set forbidden_layer TopMetal2
set pin_sides {
  rx_* west rst_n west clk west
  res_* east apb_* east
  scan_* south test_mode south
}

set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
  result database 0 "no database (set FLOORPLAN_DB)"
  exit 1
}
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set growth [expr {[info exists ::env(CELL_GROWTH)] ? $::env(CELL_GROWTH) : $::placed_cell_growth}]

# Instances by kind
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[lsearch -exact $::fill_cells [$master getName]] < 0 && [$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
result placed [expr {$unplaced == 0 && [llength $cells] > 0}] \
  "[llength $cells] standard cells, $unplaced unplaced"

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set projected [expr {($cell_area * (1 + $growth) + $macro_area) / $core_area}]
set tolerance [expr {$growth == 0 ? $::utilization_tolerance : $::placed_utilization_tolerance}]
result utilization \
  [expr {abs($projected - $target_utilization) <= $tolerance \
    && $::target_utilization == $target_utilization}] \
  [format "%.2f%% now, %.2f%% with %.1f%% cell growth, target %.0f%% +/- %.1f points" \
    [expr {100 * $utilization}] [expr {100 * $projected}] [expr {100 * $growth}] \
    [expr {100 * $target_utilization}] [expr {100 * $tolerance}]]

# Aspect ratio
set aspect [expr {double([$core dx]) / [$core dy]}]
result aspect_ratio [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "core %.2f x %.2f um, %.3f (target %.2f +/- %.2f)" \
    [um [$core dx]] [um [$core dy]] $aspect $target_aspect $aspect_tolerance]

# SRAMs by name
set srams {}
foreach inst $macros {
  if {[regexp {^u_lane([12])[./]u_bank([0-3])[./]u_sram$} [$inst getName] -> lane bank] \
      && [[$inst getMaster] getName] eq $::sram_master} {
    dict set srams "$lane $bank" $inst
  }
}
result macro_count [expr {[dict size $srams] == 8 && [llength $macros] == 8}] \
  "[dict size $srams] SRAMs named u_lane*/u_bank*/u_sram, [llength $macros] macros"
if {[dict size $srams] != 8} {
  puts "check_floorplan: $failures failed"
  exit 1
}

# Macro grid and status
set site [[lindex [$block getRows] 0] getSite]
set grid [expr {round([$tech getManufacturingGrid])}]
set off_grid {}
dict for {key inst} $srams {
  set box [$inst getBBox]
  set dx [expr {[$box xMin] - [$core xMin]}]
  set dy [expr {[$box yMin] - [$core yMin]}]
  if {[$box xMin] % $grid || [$box yMin] % $grid || $dx % [$site getWidth] \
      || $dy % [$site getHeight] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend off_grid [$inst getName]
  }
}
result macro_grid [expr {[llength $off_grid] == 0}] \
  [expr {[llength $off_grid] ? "off the site grid or not fixed: $off_grid" \
    : "on the manufacturing and site grids, fixed"}]

# Quads and orientation
# Lane 1 is the north quad, lane 2 the south. Banks 0 and 1 form a quad's upper row in
# R0, banks 2 and 3 its lower row in MX, banks 0 and 2 on the west.
set row_height [$site getHeight]
set problems {}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {key inst} $srams {
  lassign $key lane bank
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set want [expr {$bank < 2 ? "R0" : "MX"}]
  if {$orient ne $want} {
    lappend problems "[$inst getName] is $orient, not $want"
  }
  set north [expr {[$box yMin] > $centre_y}]
  if {$north != ($lane == 1)} {
    lappend problems "[$inst getName] in the wrong quad"
  }
  set partner [dict get $srams "$lane [expr {$bank ^ 2}]"]
  set above [expr {[$box yMin] > [[$partner getBBox] yMin]}]
  if {$above != ($bank < 2)} {
    lappend problems "[$inst getName] in the wrong row"
  }
  set neighbour [dict get $srams "$lane [expr {$bank ^ 1}]"]
  set west [expr {[$box xMin] < [[$neighbour getBBox] xMin]}]
  if {$west != ($bank % 2 == 0)} {
    lappend problems "[$inst getName] on the wrong side"
  }
}
foreach bank {0 1} {
  set top [[[dict get $srams "1 $bank"] getBBox] yMax]
  if {[$core yMax] - $top >= $row_height || $top > [$core yMax]} {
    lappend problems "lane 1 bank $bank not flush with the north edge"
  }
}
foreach bank {2 3} {
  if {[[[dict get $srams "2 $bank"] getBBox] yMin] != [$core yMin]} {
    lappend problems "lane 2 bank $bank not flush with the south edge"
  }
}
result macro_orientation [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "quads, rows and R0/MX as planned"}]

# Street
# The street lies where west_share puts it: the west region takes that part of the
# width the quads leave, to within a site.
set streets {}
set street_ok [expr {$::macro_street >= $target_street && $::west_share == $target_west_share}]
set spare [expr {[um [$core dx]] - 2 * [um [[[dict get $srams "1 0"] getMaster] getWidth]] - $::macro_street}]
foreach pair {{1 0 1 1} {1 2 1 3} {2 0 2 1} {2 2 2 3}} {
  lassign $pair lane_w bank_w lane_e bank_e
  set west [[dict get $srams "$lane_w $bank_w"] getBBox]
  set east [[dict get $srams "$lane_e $bank_e"] getBBox]
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  set west_width [um [expr {[$west xMin] - [$core xMin]}]]
  lappend streets [format "%.2f" $gap]
  if {$gap < $target_street || $gap > $target_street + 2 * [um [$site getWidth]] \
      || abs($west_width - $spare * $target_west_share) > [um [$site getWidth]]} {
    set street_ok 0
  }
}
result street $street_ok [format "gaps %s um, target %.1f um; west region %.2f um, target %.0f%% of %.2f um" \
  $streets $target_street $west_width [expr {100 * $target_west_share}] $spare]

# Keep-outs
set halo [expr {round($::macro_halo * $dbu)}]
set intruders {}
set missing_halo {}
foreach inst $macros {
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL" || [$halo_box xMin] < $halo || [$halo_box yMin] < $halo \
      || [$halo_box xMax] < $halo || [$halo_box yMax] < $halo} {
    lappend missing_halo [$inst getName]
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 \
        && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      lappend intruders [$cell getName]
    }
  }
}
result keep_out [expr {[llength $intruders] == 0 && [llength $missing_halo] == 0}] \
  [format "%d cells over a macro or its %.1f um halo%s" [llength $intruders] $::macro_halo \
    [expr {[llength $missing_halo] ? ", no halo on $missing_halo" : ""}]]

# Pin sides
# The clock pin must also lie level with the spine between the quads.
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern want} $pin_sides {
    if {[string match $pattern $name]} {
      set side $want
      break
    }
  }
  incr checked
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {$side eq "" || [llength $boxes] == 0} {
    lappend misplaced "$name (no side or no pin)"
    continue
  }
  foreach box $boxes {
    switch $side {
      west {set ok [expr {[$box xMin] == [$die xMin]}]}
      east {set ok [expr {[$box xMax] == [$die xMax]}]}
      south {set ok [expr {[$box yMin] == [$die yMin]}]}
    }
    if {!$ok} {
      lappend misplaced "$name not $side"
    }
  }
}
set spine_low [[[dict get $srams "2 0"] getBBox] yMax]
set spine_high [[[dict get $srams "1 2"] getBBox] yMin]
set clock [$block findBTerm clk]
if {$clock ne "NULL"} {
  foreach pin [$clock getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
        lappend misplaced "clk not at the spine"
      }
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "$checked signal pins[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : " on their sides"}]"

# Routing layers
# Signals end at Metal5. Supply shapes may reach TopMetal1, and TopMetal2 stays empty.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_signal {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_signal "pin [$bterm getName]"
      }
    }
  }
}
# Routed wires are read with the wire decoder, each path and via by its top layer.
set decoder [odb::new_dbWireDecoder]
set wired_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr wired_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high_signal "net [$net getName]"
      break
    }
  }
}
odb::delete_dbWireDecoder $decoder
set on_forbidden 0
set forbidden [$tech findLayer $forbidden_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] eq $forbidden} {
        incr on_forbidden
      }
    }
  }
}
set settings_ok [expr {$::max_signal_layer eq $top_signal_layer}]
result routing_layers \
  [expr {$settings_ok && [llength $high_signal] == 0 && $on_forbidden == 0}] \
  "max signal layer $::max_signal_layer (target $top_signal_layer), $wired_nets routed nets,\
 [llength $high_signal] signal shapes above it, $on_forbidden supply shapes on $forbidden_layer"

# Unit placement
# No placement regions are used, because the global placer diverges with any, so these
# are figures and not targets. Registers keep their unit's instance name. Synthesis
# flattens the design and numbers its other cells, so each of those goes to the unit
# whose named cells it reaches through the fewest nets, by majority at that distance.
# The clock tree, traced from the clock ports, belongs to no unit.

# Regions as the flow draws them
# The west and east regions end at the quads' outer edges, as in floorplan_regions. A
# channel spans its quad and halos between the two macro rows, as in the placement
# stage's move of lane registers. At the quads' ends a channel overlaps the west or east
# region by the halo, and a cell there is inside both.
set west_end [$core xMax]
set east_start [$core xMin]
dict for {key inst} $srams {
  set west_end [expr {min($west_end, [[$inst getBBox] xMin])}]
  set east_start [expr {max($east_start, [[$inst getBBox] xMax])}]
}
set regions [dict create]
foreach lane {1 2} channel {channel_n channel_s} {
  set upper [[dict get $srams "$lane 0"] getBBox]
  set lower [[dict get $srams "$lane 2"] getBBox]
  set east [[dict get $srams "$lane 1"] getBBox]
  dict set regions $channel [list [expr {[$upper xMin] - $halo}] [expr {[$lower yMax] + $halo}] \
    [expr {[$east xMax] + $halo}] [expr {[$upper yMin] - $halo}]]
}
dict set regions west [list [$core xMin] [$core yMin] $west_end [$core yMax]]
dict set regions east [list $east_start [$core yMin] [$core xMax] [$core yMax]]
set planned_regions {
  u_rx_gate west u_ratio_unit west u_cg_ratio west
  u_lane1 channel_n u_cg_lane_n channel_n
  u_lane2 channel_s u_cg_lane_s channel_s
  u_readout east u_apb_regs east u_cfg_sync east u_status_sync east u_engine_ctrl east u_cg_out east
}

proc regions_at {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside {}
  dict for {name corners} $::regions {
    lassign $corners x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      lappend inside $name
    }
  }
  return [list [um $x] [um $y] $inside]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# Region fill by every standard cell
set fill [dict create]
dict for {name corners} $regions {
  dict set fill $name 0.0
}
foreach inst $cells {
  set inside [lindex [regions_at $inst] 2]
  if {[llength $inside]} {
    set name [lindex $inside 0]
    dict set fill $name [expr {[dict get $fill $name] + [cell_area $inst]}]
  }
}
dict for {name corners} $regions {
  lassign $corners x1 y1 x2 y2
  set region_area [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
  set filled [dict get $fill $name]
  puts [format "region_fill   %-9s %.0f %.0f %.0f %.0f um, %.0f um2 of cells in %.0f um2 (%.1f%%)" $name \
    [um $x1] [um $y1] [um $x2] [um $y2] $filled $region_area [percent $filled $region_area]]
}

# Clock tree
set clock_nets [dict create]
set clock_cells [dict create]
set pending {}
set clock_ports 0
foreach name {clk apb_pclk} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
    incr clock_ports
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock]} {
      continue
    }
    if {[$master isSequential] \
        && (![string match *lgcp* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK")} {
      continue
    }
    dict set clock_cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Named cells and the rest
# The SRAMs take part in the attribution, so that a cell that serves only macro pins,
# such as a tie cell, goes to its lane. They are left out of the figures.
set owner [dict create]
set unnamed [dict create]
set antenna 0
set clock_tree 0
foreach inst [concat $macros $cells] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr antenna
  } elseif {[dict exists $clock_cells $inst] && ![string match *lgcp* [[$inst getMaster] getName]]} {
    # Tree buffers whose names begin with a unit's prefix (an SRAM's subtree) stay in
    # the tree, while a clock gate goes with its unit.
    incr clock_tree
  } elseif {[regexp {^(u_[^./]+)} [$inst getName] -> unit]} {
    regsub {_[0-9]+$} $unit {_*} unit
    dict set owner $inst $unit
  } else {
    dict set unnamed $inst 1
  }
}
set named [expr {[dict size $owner] - [llength $macros]}]

# Attribution by connectivity
set frontier [dict keys $owner]
while {[llength $frontier]} {
  set net_votes [dict create]
  foreach inst $frontier {
    set unit [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $clock_nets $net]} {
        dict update net_votes $net units {
          dict incr units $unit
        }
      }
    }
  }
  set votes [dict create]
  dict for {net units} $net_votes {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $unnamed $inst] && ![dict exists $owner $inst]} {
        dict for {unit count} $units {
          dict update votes $inst tally {
            dict incr tally $unit $count
          }
        }
      }
    }
  }
  set frontier {}
  dict for {inst tally} $votes {
    set best ""
    foreach unit [lsort [dict keys $tally]] {
      if {$best eq "" || [dict get $tally $unit] > [dict get $tally $best]} {
        set best $unit
      }
    }
    dict set owner $inst $best
    lappend frontier $inst
  }
}
set attributed [expr {[dict size $owner] - $named - [llength $macros]}]
set unattributed [expr {[dict size $unnamed] - $attributed}]
puts [format "unit_cells    %d named, %d attributed by connectivity, %d clock tree, %d antenna diodes,\
 %d unattributed" $named $attributed $clock_tree $antenna $unattributed]

# Cells by unit
set units [dict create]
dict for {inst unit} $owner {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set register [expr {[$master isSequential] && ![dict exists $unnamed $inst]}]
    dict lappend units $unit [list {*}[regions_at $inst] [cell_area $inst] $register]
  }
}
set problems {}
if {$clock_ports != 2} {
  lappend problems "clock ports clk and apb_pclk not both found"
}
if {$unattributed > 0} {
  lappend problems "$unattributed cells unattributed"
}
foreach {unit region} $planned_regions {
  set registers 0
  if {[dict exists $units $unit]} {
    foreach cell [dict get $units $unit] {
      incr registers [lindex $cell 4]
    }
  }
  if {$registers == 0} {
    lappend problems "no registers for $unit"
  }
}
result unit_figures [expr {[llength $problems] == 0}] \
  "[dict size $units] units[expr {[llength $problems] ? ", [join $problems {, }]" : ", every cell attributed"}]"

# Share inside the planned region
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}
foreach unit [lsort [dict keys $units]] {
  set members [dict get $units $unit]
  set planned [expr {[dict exists $planned_regions $unit] ? [dict get $planned_regions $unit] : "none"}]
  set figures {}
  foreach {label registers_only} {cells 0 registers 1} {
    set count 0
    set inside 0
    set area 0.0
    set area_inside 0.0
    foreach cell $members {
      lassign $cell x y where cell_area register
      if {$registers_only && !$register} {
        continue
      }
      incr count
      set area [expr {$area + $cell_area}]
      if {$planned in $where} {
        incr inside
        set area_inside [expr {$area_inside + $cell_area}]
      }
    }
    if {$planned eq "none"} {
      lappend figures [format "%s %d (%.0f um2)" $label $count $area]
    } else {
      lappend figures [format "%s %d (%.0f um2), %.1f%% inside, %.1f%% of area" $label $count $area \
        [percent $inside $count] [percent $area_inside $area]]
    }
  }
  puts [format "unit_share    %-19s %-9s %s" $unit $planned [join $figures "; "]]

  # Where the cells are, a channel's halo counting for the channel
  set counts [dict create west 0 east 0 channel_n 0 channel_s 0 other 0]
  foreach cell $members {
    set where [lindex $cell 2]
    dict incr counts [expr {[llength $where] ? [lindex $where 0] : "other"}]
  }
  set places {}
  dict for {where count} $counts {
    lappend places [format "%s %.1f%%" $where [percent $count [llength $members]]]
  }
  puts [format "unit_where    %-19s %s of cells" $unit [join $places ", "]]

  # Bounding box and 10th to 90th percentile span
  set figures {}
  foreach {label registers_only} {cells 0 registers 1} {
    set xs {}
    set ys {}
    foreach cell $members {
      if {!$registers_only || [lindex $cell 4]} {
        lappend xs [lindex $cell 0]
        lappend ys [lindex $cell 1]
      }
    }
    if {[llength $xs] > 0} {
      lappend figures [format "%s box %.0f %.0f %.0f %.0f um, 10-90%% span %.0f x %.0f um" $label \
        [percentile $xs 0] [percentile $ys 0] [percentile $xs 1] [percentile $ys 1] \
        [expr {[percentile $xs 0.9] - [percentile $xs 0.1]}] \
        [expr {[percentile $ys 0.9] - [percentile $ys 0.1]}]]
    }
  }
  puts [format "unit_spread   %-19s %s" $unit [join $figures "; "]]
}

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]

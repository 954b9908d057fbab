# Routed length of the clock trunk nets by layer and width, and the spacing kept by the rule nets
# Run: CLOCK_DB=build/rainy_avg/eco.odb openroad -no_init -exit scripts/report_clock_layers.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/rainy_avg/final.odb"}]
set root_gates {u_cg_ratio u_cg_lane_n u_cg_lane_s u_cg_out}
set repeater_pattern {^clk_(root|trunk|front)(_(east|west|north|south))?_buf$}

proc fail {message} {
  puts "FAIL clock_layers: $message"
  if {[info exists ::def_file]} {
    file delete $::def_file
  }
  exit 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

# Database
if {![file exists $database]} {
  fail "no database $database (set CLOCK_DB)"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  fail "no signal net of $database has wires, so it is not routed"
}

# Trunk nets, found as scripts/check_clock_tree.tcl finds them: from each root gate's
# clock pin back through buffers to the clk port, and the net the gate drives
set trunk {}
foreach gate $root_gates {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp "^${gate}(\[./\]|$)" [$inst getName]] \
        && [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] clock gates named $gate"
  }
  set inst [lindex $found 0]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      fail "clock pin of [$inst getName] is unconnected"
    }
    if {$net ni $trunk} {
      lappend trunk $net
    }
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
      fail "the path from $gate back to clk stops at [$net getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "clk"} {
    fail "the path from $gate leads to port [[lindex [$net getBTerms] 0] getName], not clk"
  }
  set gated [output_net $inst]
  if {$gated eq "NULL"} {
    fail "$gate drives nothing"
  }
  if {$gated ni $trunk} {
    lappend trunk $gated
  }
}

# Every named trunk repeater must take its input from the trunk found above
set repeaters 0
foreach inst [$block getInsts] {
  if {![regexp $repeater_pattern [$inst getName]]} {
    continue
  }
  incr repeaters
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || $input ni $trunk} {
    fail "repeater [$inst getName] is not driven from a trunk net"
  }
}
if {$repeaters == 0} {
  fail "no instance named clk_root_buf, clk_trunk*_buf or clk_front*_buf"
}

# Length by layer and width along each wire path. A shape's point is the end of its
# segment, and a path begins at its own point, so a segment runs from the previous point.
puts [format "%-22s %-10s %9s %11s" net layer "width um" "length um"]
foreach net $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "trunk net [$net getName] has no wire"
  }
  array unset lengths
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set point [odb::dbWirePathShape_point_get $path_shape]
      set length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
      if {![$shape isVia]} {
        if {[$point getX] != $x} {
          set width [$shape getDY]
        } elseif {[$point getY] != $y} {
          set width [$shape getDX]
        } else {
          set width [expr {min([$shape getDX], [$shape getDY])}]
        }
        set key [list [[$shape getTechLayer] getName] $width]
        if {![info exists lengths($key)]} {
          set lengths($key) 0
        }
        incr lengths($key) $length
      }
      set x [$point getX]
      set y [$point getY]
    }
  }
  if {[array size lengths] == 0} {
    fail "trunk net [$net getName] has vias but no wire segment"
  }
  foreach key [lsort -dictionary [array names lengths]] {
    lassign $key layer width
    puts [format "%-22s %-10s %9.2f %11.2f" [$net getName] $layer \
      [expr {double($width) / $dbu}] [expr {double($lengths($key)) / $dbu}]]
  }
}

# Spacing of the rule nets on Metal4 and Metal5
set tech [ord::get_db_tech]
set spacing_layers {Metal4 Metal5}
foreach name $spacing_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "no layer $name in the technology"
  }
  set tech_layer($name) $layer
  set lef_minimum($name) [$layer getSpacing]
  if {$lef_minimum($name) <= 0} {
    fail "the technology gives $name no minimum spacing"
  }
}

set rule_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    fail "rule net [$net getName] has no routed wire"
  }
  lappend rule_nets $net
  dict lappend nets_of_rule [$rule getName] [$net getName]
  set rule_of([$net getName]) [$rule getName]
  foreach name $spacing_layers {
    set layer_rule [$rule getLayerRule $tech_layer($name)]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= 0 || [$layer_rule getWidth] <= 0} {
      fail "rule [$rule getName] of [$net getName] gives no width or spacing on $name"
    }
    set rule_spacing([$net getName],$name) [$layer_rule getSpacing]
    set rule_layer([$rule getName],$name) [list [$layer_rule getWidth] [$layer_rule getSpacing]]
  }
}
if {![llength $rule_nets]} {
  fail "no net of $database carries a non-default rule"
}
if {[llength [$block getFills]]} {
  fail "the database has metal fill, which this report does not read"
}

# Shapes on the two layers, as {net label kind xMin yMin xMax yMax}. The net is empty
# for shapes that belong to no net (obstructions, unconnected pins).
proc via_boxes {via} {
  if {![info exists ::via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $::spacing_layers} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::via_cache($via) $boxes
  }
  return $::via_cache($via)
}

proc add_via {via x y net kind} {
  foreach box [via_boxes $via] {
    lassign $box layer x1 y1 x2 y2
    lappend ::shapes($layer) [list $net $net $kind [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}

foreach name $spacing_layers {
  set shapes($name) {}
}

# Signal wires and their vias
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set net_name [$net getName]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        add_via $via [$point getX] [$point getY] $net_name via
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer in $spacing_layers} {
        lappend shapes($layer) [list $net_name $net_name wire \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# Patches. The wire path iterator skips the router's RECT patches, and the Tcl interface
# cannot read them from the wire decoder, so they are taken from a DEF written from the
# same database.
close [file tempfile def_file clock_layers.def]
write_def $def_file
set channel [open $def_file]
set text [read $channel]
close $channel
file delete $def_file
unset def_file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < $start} {
  fail "the written DEF has no NETS section"
}
set lines [split [string range $text $start $end] \n]
unset text
set patch_pattern [join {
  {(?:ROUTED|NEW)\s+(\S+)\s+(?:(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+)\s+)*}
  {\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+(?:MASK\s+\d+\s+)?RECT\s+(?:MASK\s+\d+\s+)?}
  {\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)}} ""]
foreach name $spacing_layers {
  set patches($name) 0
}
set heads [lsearch -all -glob $lines {*- *}]
if {![regexp {^NETS (\d+) ;} [lindex $lines 1] -> net_count] || $net_count != [llength $heads]} {
  fail "the written DEF's NETS section does not read as [llength $heads] nets"
}
set head -1
foreach index [lsearch -all -glob $lines {*Metal[45] *RECT*}] {
  while {$head + 1 < [llength $heads] && [lindex $heads $head+1] < $index} {
    incr head
  }
  if {$head < 0 || ![regexp {^\s*- (\S+)} [lindex $lines [lindex $heads $head]] -> net_name]} {
    fail "a patch in the written DEF has no net: [string trim [lindex $lines $index]]"
  }
  set line [lindex $lines $index]
  if {![regexp $patch_pattern $line -> layer x y x1 y1 x2 y2]} {
    fail "unread patch of $net_name in the written DEF: [string trim $line]"
  }
  if {$layer ni $spacing_layers} {
    continue
  }
  if {![info exists known($net_name)]} {
    if {[$block findNet $net_name] eq "NULL"} {
      fail "the written DEF has patches of $net_name, which is not a net of the database"
    }
    set known($net_name) 1
  }
  lappend shapes($layer) [list $net_name $net_name patch [expr {$x + $x1}] [expr {$y + $y1}] \
    [expr {$x + $x2}] [expr {$y + $y2}]]
  incr patches($layer)
}
unset lines

# Special wires and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        add_via $via {*}[$box getViaXY] [$net getName] special
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $spacing_layers} {
        lappend shapes($layer) [list [$net getName] [$net getName] special \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Pins and obstructions of cells and macros
proc master_shapes {master} {
  if {![info exists ::master_cache($master)]} {
    set found {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $::spacing_layers} {
            lappend found [list [$layer getName] [$mterm getName] \
              [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $::spacing_layers} {
        lappend found [list [$layer getName] {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::master_cache($master) $found
  }
  return $::master_cache($master)
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set geometry [master_shapes $master]
  if {![llength $geometry]} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "[$inst getName] has shapes on Metal4 or Metal5 and is placed $orient, which is not handled"
  }
  set x0 [[$inst getBBox] xMin]
  set y0 [[$inst getBBox] yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach item $geometry {
    lassign $item layer pin x1 y1 x2 y2
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    if {$pin eq ""} {
      set net ""
      set label [$inst getName]
      set kind obstruction
    } else {
      set iterm_net [[$inst findITerm $pin] getNet]
      set net ""
      set label [$inst getName]/$pin
      if {$iterm_net ne "NULL"} {
        set net [$iterm_net getName]
        set label $net
      }
      set kind pin
    }
    lappend shapes($layer) [list $net $label $kind [expr {$x0 + $x1}] [expr {$y0 + $y1}] \
      [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
  }
}

# Block pins and obstructions
foreach bterm [$block getBTerms] {
  set bterm_net [$bterm getNet]
  set net ""
  if {$bterm_net ne "NULL"} {
    set net [$bterm_net getName]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $spacing_layers} {
        lappend shapes($layer) [list $net [$bterm getName] port \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $spacing_layers} {
    lappend shapes([$layer getName]) [list {} block blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Neighbours of every rule shape. Rule shapes are binned with a margin of the search
# reach, then every shape on the layer looks up the bins it covers.
set reach 0
foreach name $spacing_layers {
  foreach key [array names rule_spacing *,$name] {
    set reach [expr {max($reach, $rule_spacing($key))}]
  }
  set reach [expr {max($reach, $lef_minimum($name))}]
  if {[$tech_layer($name) hasV55SpacingRules]} {
    set reach [expr {max($reach, [$tech_layer($name) findV55Spacing 1000000000 1000000000])}]
  }
}
set reach [expr {2 * $reach}]
set bin [expr {10 * $dbu}]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

puts ""
puts "Spacing of the rule nets to other nets, search reach [um $reach] um"
dict for {rule members} $nets_of_rule {
  foreach name $spacing_layers {
    lassign $rule_layer($rule,$name) width spacing
    puts [format "rule %s %s: width %s um, spacing %s um, %d nets (LEF width %s um, minimum spacing %s um)" \
      $rule $name [um $width] [um $spacing] [llength $members] [um [$tech_layer($name) getWidth]] \
      [um $lef_minimum($name)]]
  }
}

set close_lines {}
set net_least {}
set shape_count {}
set closer_count {}
foreach name $spacing_layers {
  set layer $tech_layer($name)
  set table [$layer hasV55SpacingRules]
  set records $shapes($name)
  array unset grid
  array unset seen
  array unset nearest
  set rule_shapes 0
  set index 0
  foreach record $records {
    lassign $record net label kind x1 y1 x2 y2
    if {[info exists rule_spacing($net,$name)]} {
      incr rule_shapes
      dict incr shape_count $net,$name
      set rule_index($index) 1
      for {set ix [expr {($x1 - $reach) / $bin}]} {$ix <= ($x2 + $reach) / $bin} {incr ix} {
        for {set iy [expr {($y1 - $reach) / $bin}]} {$iy <= ($y2 + $reach) / $bin} {incr iy} {
          lappend grid($ix,$iy) $index
        }
      }
    }
    incr index
  }
  if {$rule_shapes == 0} {
    fail "no rule net has a routed shape on $name"
  }
  if {[llength $records] == $rule_shapes} {
    fail "$name has shapes of rule nets only, so the other nets' shapes were not read"
  }

  set closer_rule 0
  set closer_lef 0
  set least {}
  set index 0
  foreach record $records {
    lassign $record net label kind bx1 by1 bx2 by2
    for {set ix [expr {$bx1 / $bin}]} {$ix <= $bx2 / $bin} {incr ix} {
      for {set iy [expr {$by1 / $bin}]} {$iy <= $by2 / $bin} {incr iy} {
        if {![info exists grid($ix,$iy)]} {
          continue
        }
        foreach other $grid($ix,$iy) {
          lassign [lindex $records $other] rule_net rule_label rule_kind ax1 ay1 ax2 ay2
          if {$rule_net eq $net} {
            continue
          }
          set pair [expr {$other < $index ? "$other,$index" : "$index,$other"}]
          if {[info exists seen($pair)]} {
            continue
          }
          set seen($pair) 1
          set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
          set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
          set distance [expr {hypot($dx, $dy)}]
          if {$distance >= $reach} {
            continue
          }
          foreach end [list $other $index] {
            if {[info exists rule_index($end)]
                && (![info exists nearest($end)] || $distance < $nearest($end))} {
              set nearest($end) $distance
            }
          }
          if {$least eq "" || $distance < [lindex $least 0]} {
            set least [list $distance $rule_label $label]
          }

          # The LEF's table takes the wider shape's width and the parallel run length.
          # Shapes apart in both axes run in parallel for no length. An obstruction is
          # held to the table by its drawn width, because odb drops the SPACING that a
          # macro LEF may give its obstructions.
          set run 0
          if {$dy == 0 && $dx > 0} {
            set run [expr {min($ay2, $by2) - max($ay1, $by1)}]
          } elseif {$dx == 0 && $dy > 0} {
            set run [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
          }
          set wide [expr {max(min($ax2 - $ax1, $ay2 - $ay1), min($bx2 - $bx1, $by2 - $by1))}]
          set lef [expr {$table ? [$layer findV55Spacing $wide $run] : $lef_minimum($name)}]
          set required $rule_spacing($rule_net,$name)
          if {[info exists rule_spacing($net,$name)]} {
            set required [expr {max($required, $rule_spacing($net,$name))}]
          }
          set below_rule [expr {$distance < $required}]
          set below_lef [expr {$distance < $lef}]
          if {!$below_rule && !$below_lef} {
            continue
          }
          incr closer_rule $below_rule
          incr closer_lef $below_lef
          if {$below_rule} {
            dict incr closer_count $rule_net,$name
            if {[info exists rule_spacing($net,$name)]} {
              dict incr closer_count $net,$name
            }
          }
          set x [expr {(max($ax1, $bx1) + min($ax2, $bx2)) / 2.0}]
          set y [expr {(max($ay1, $by1) + min($ay2, $by2)) / 2.0}]
          set below [lindex {{} {the LEF} {the rule} {the rule and the LEF}} [expr {2 * $below_rule + $below_lef}]]
          lappend close_lines [list $name $distance [format \
            "close %s %s um: %s %s to %s %s at (%s, %s), rule %s um, LEF %s um, closer than %s" \
            $name [um $distance] $rule_label $rule_kind $label $kind [um $x] [um $y] \
            [um $required] [um $lef] $below]]
        }
      }
    }
    incr index
  }

  foreach end [array names nearest] {
    set net [lindex [lindex $records $end] 0]
    set distance $nearest($end)
    if {![dict exists $net_least $net,$name] || $distance < [dict get $net_least $net,$name]} {
      dict set net_least $net,$name $distance
    }
  }
  set rules [lsort -unique -integer [lmap key [array names rule_spacing *,$name] {set rule_spacing($key)}]]
  set measured [array size nearest]
  set least_text "none within [um $reach] um"
  if {$least ne ""} {
    set least_text "[um [lindex $least 0]] um ([lindex $least 1] to [lindex $least 2])"
  }
  set layer_line($name) [format [join {
    "spacing %s: least %s, rule %s um, LEF minimum %s um,"
    "%d pairs closer than the rule, %d closer than the LEF's spacing table,"
    "%d shapes of rule nets (%d with a neighbour within %s um) against %d shapes (%d patches)"}] \
    $name $least_text [join [lmap value $rules {um $value}] /] [um $lef_minimum($name)] \
    $closer_rule $closer_lef $rule_shapes $measured [um $reach] [expr {[llength $records] - $rule_shapes}] $patches($name)]
  array unset rule_index
}

puts [format "%-34s %-12s %-7s %7s %9s %7s" "rule net" rule layer shapes "least um" closer]
set unmeasured {}
foreach net $rule_nets {
  set net_name [$net getName]
  set any 0
  foreach name $spacing_layers {
    if {![dict exists $shape_count $net_name,$name]} {
      continue
    }
    set count [dict get $shape_count $net_name,$name]
    set any 1
    set least_um ">[um $reach]"
    if {[dict exists $net_least $net_name,$name]} {
      set least_um [um [dict get $net_least $net_name,$name]]
    }
    set closer 0
    if {[dict exists $closer_count $net_name,$name]} {
      set closer [dict get $closer_count $net_name,$name]
    }
    puts [format "%-34s %-12s %-7s %7d %9s %7d" $net_name $rule_of($net_name) $name $count $least_um $closer]
  }
  if {!$any} {
    lappend unmeasured $net_name
  }
}
if {[llength $unmeasured]} {
  puts "[llength $unmeasured] rule nets have no shape on Metal4 or Metal5, so no spacing of theirs is measured: $unmeasured"
}
foreach name $spacing_layers {
  puts $layer_line($name)
}
foreach item [lsort -index 0 [lsort -index 1 -real $close_lines]] {
  puts [lindex $item 2]
}
puts "clock_layers: [llength $trunk] trunk nets, $repeaters named repeaters on them, spacing of [llength $rule_nets] rule nets, from $database"

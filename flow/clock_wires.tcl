# Clock wires kept through the detailed router of an ECO round

# The router reads a routed net with a non-default rule back with its segments in the
# non-preferred direction at the default width. Each jog of the trunk between two
# adjacent tracks then shows up as a spacing violation of the net with itself, and the
# router's repair iterations rip the net up and route it again at the default width,
# on lower layers or left open, dont_touch or not. So while the router runs, every
# routed clock net with a non-default rule is a special net without pins whose special
# wires are its own shapes, and afterwards it gets its pins, guides and wire back.
#
# The special wires are built from the wire's segments and vias (the path iterator),
# which leaves out the router's patches. The sixth pass also held the leaf nets with
# the default rule, and the router then routed a data net 0.125 um from the Metal2
# patch of a held leaf net, where 0.21 um is needed (the one miss of its sign-off run).
# So the leaf nets are ordinary routed nets to the router, patches included, and the
# round may re-route them; a trial on that pass's build with only the rule nets held
# passed sign-off's routing and DRC checks. A held rule net's patches are read from a
# DEF of the database and added to its special wires, since in the eleventh pass the
# first round routed net11046 into the Metal3 patch of clk_trunk_street at a trunk
# pin (a short) and net11045 0.17 um from its Metal2 patch.

proc clock_wire_shapes {net} {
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
        set point [odb::dbWirePathShape_point_get $path_shape]
        lappend shapes [list via $via [$point x] [$point y] $box]
      } else {
        lappend shapes [list wire [$shape getTechLayer] {*}$box]
      }
    }
  }
  return $shapes
}

# Special boxes that the router sees as one wire rectangle
# The router takes a special box as a path along its longer side and extends it by
# half its width at both ends. A long box is cut back by that much first, and a box
# less than twice as long as it is wide is laid as narrow strips across it, each
# less than half as wide as the box is short.
proc special_boxes {x1 y1 x2 y2} {
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  if {$dx > 2 * $dy} {
    set half [expr {$dy / 2}]
    return [list [list [expr {$x1 + $half}] $y1 [expr {$x2 - $half}] $y2]]
  }
  if {$dy > 2 * $dx} {
    set half [expr {$dx / 2}]
    return [list [list $x1 [expr {$y1 + $half}] $x2 [expr {$y2 - $half}]]]
  }
  set boxes {}
  if {$dx >= $dy} {
    set strip [expr {($dy / 2 - 1) / 2 * 2}]
    set half [expr {$strip / 2}]
    for {set x $x1} {$x < $x2} {incr x $strip} {
      set left [expr {min($x, $x2 - $strip)}]
      lappend boxes [list $left [expr {$y1 + $half}] [expr {$left + $strip}] [expr {$y2 - $half}]]
    }
  } else {
    set strip [expr {($dx / 2 - 1) / 2 * 2}]
    set half [expr {$strip / 2}]
    for {set y $y1} {$y < $y2} {incr y $strip} {
      set bottom [expr {min($y, $y2 - $strip)}]
      lappend boxes [list [expr {$x1 + $half}] $bottom [expr {$x2 - $half}] [expr {$bottom + $strip}]]
    }
  }
  return $boxes
}

# Start of the round
# The wires of every routed clock net are recorded for the comparison at the end, and
# written to a file, and the place of every cell is kept, so that new and moved cells
# can be found before each route.
set ::recorded_clock_wires [dict create]
set ::recorded_cells [dict create]
set ::held_clock_wires [dict create]
proc record_clock_wires {file} {
  set ::recorded_clock_wires [clock_wire_record]
  write_clock_wire_record $::recorded_clock_wires $file
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::recorded_cells [$inst getName] [cell_place $inst]
  }
  puts "clock wires: [dict size $::recorded_clock_wires] routed clock nets recorded in $file"
}

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Pins of the cells that the round added, moved or resized, in a 10 um grid
# Each pin box is widened by the Metal2 spacing.
proc new_pin_grid {} {
  set grid [dict create]
  set spacing [[[ord::get_db_tech] findLayer Metal2] getSpacing]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::recorded_cells $name] && [dict get $::recorded_cells $name] eq [cell_place $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set pin [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      foreach cell [grid_cells {*}$pin] {
        dict lappend grid $cell $pin
      }
    }
  }
  return $grid
}

proc grid_cells {x1 y1 x2 y2} {
  set step 10000
  set cells {}
  for {set x [expr {$x1 / $step}]} {$x <= $x2 / $step} {incr x} {
    for {set y [expr {$y1 / $step}]} {$y <= $y2 / $step} {incr y} {
      lappend cells $x,$y
    }
  }
  return $cells
}

# Metal1 and Metal2 shapes of a clock net that reach a new pin
# The router cannot reach a pin under a held wire, so it leaves a short there.
proc over_new_pins {shapes grid} {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y box
      set level [[$via getBottomLayer] getRoutingLevel]
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      set box [list $x1 $y1 $x2 $y2]
      set level [$layer getRoutingLevel]
    }
    if {$level > 2} {
      continue
    }
    lassign $box x1 y1 x2 y2
    foreach cell [grid_cells {*}$box] {
      if {![dict exists $grid $cell]} {
        continue
      }
      foreach pin [dict get $grid $cell] {
        lassign $pin px1 py1 px2 py2
        if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# Patches of routed nets, from a DEF of the database
# Each patch is a rectangle relative to a point, on the layer of its line. Returns a
# dict from each named net to its patches as layer name and box in database units.
proc wire_patches {names} {
  close [file tempfile def_file clock_wires.def]
  write_def $def_file
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  file delete $def_file
  set nets [string first "\nNETS " $text]
  if {$nets < 0} {
    error "wire_patches: the written DEF has no NETS section"
  }
  set patches [dict create]
  foreach name $names {
    set start [string first "\n    - $name " $text $nets]
    if {$start < 0} {
      error "wire_patches: $name is not in the written DEF"
    }
    set stop [string first "\n    - " $text [expr {$start + 1}]]
    set found {}
    foreach line [split [string range $text $start $stop] \n] {
      if {![string match "* RECT (*" $line]} {
        continue
      }
      if {![regexp {(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? \(\s*(-?\d+)\s+(-?\d+)(?:\s+\d+)?\s*\) RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
          $line -> layer x y dx1 dy1 dx2 dy2]} {
        error "wire_patches: unread patch of $name: [string trim $line]"
      }
      lappend found [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
    dict set patches $name $found
  }
  return $patches
}

# Hold
# Only the nets with a non-default rule are held: the 9 trunk nets and the long nets
# at double width. A rule net without a wire, or whose wire does not reach every pin,
# is left to the router, and the comparison at the end of the round then stops the
# stage. A rule net that runs over a pin of a new or moved cell is held all the same,
# and named in the log, since the router would route it again at default width. The
# pins come off a held net because the router crashes in its pin access on a special
# net's instance pins, and its guides are set aside because the router stops on a
# special net's guides (DRT-0218).
#
# The router reads the database at its first run in a session and keeps that view,
# also for the antenna repair, while pin_access always reads it again. So pin_access
# runs after every hold and release, to keep the router's view equal to the database.
# The held wires stay only for the route itself, because check_placement takes them
# for blockages over the cells below (DPL-0010).
#
# The antenna repair destroys the wire of every net that it gives a diode, and it did
# so to a routed long clock net with no violation of its own in the sixth pass. So
# the rule nets are held around the antenna repair as well, without pin_access
# (access 0), since the next route holds again and reruns it.
proc hold_clock_wires {{access 1}} {
  set block [ord::get_db_block]
  set open [open_clock_nets]
  set grid [new_pin_grid]
  set left {}
  set over_pins {}
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    if {[$net getWire] eq "NULL" || [$net getName] in $open} {
      lappend left [$net getName]
      continue
    }
    lappend held $net
  }
  set patches [wire_patches [lmap net $held {$net getName}]]
  set patch_count 0
  set tech [ord::get_db_tech]
  foreach net $held {
    set shapes [clock_wire_shapes $net]
    if {[over_new_pins $shapes $grid]} {
      lappend over_pins [$net getName]
    }

    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        foreach box [special_boxes $x1 $y1 $x2 $y2] {
          odb::dbSBox_create $special $layer {*}$box NONE
        }
      }
    }
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer_name x1 y1 x2 y2
      foreach box [special_boxes $x1 $y1 $x2 $y2] {
        odb::dbSBox_create $special [$tech findLayer $layer_name] {*}$box NONE
      }
      incr patch_count
    }

    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides

    set untouchable [$net isDoNotTouch]
    $net setDoNotTouch 0
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    $wire detach
    $net setSpecial
    dict set ::held_clock_wires [$net getName] [list $wire $guides $iterms $untouchable]
  }
  puts "clock wires: [dict size $::held_clock_wires] clock nets with a non-default rule held\
 with $patch_count patches, [llength $left] without wire or open left to the router: $left"
  if {[llength $over_pins] > 0} {
    puts "clock wires: held over pins of new or moved cells: $over_pins"
  }
  if {$access} {
    pin_access
  }
}

# One held net back as a regular net with its pins, guides and wire
# The stage stops if the router gave the net a wire of its own or connected anything
# to it.
proc release_clock_net {name} {
  lassign [dict get $::held_clock_wires $name] wire guides iterms untouchable
  set net [[ord::get_db_block] findNet $name]
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] > 0} {
    error "clock wires: the router wired or connected the held net $name"
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  $wire attach $net
  # A new guide goes to the head of the net's list.
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer box congested jumper connected
    set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $connected
  }
  $net setDoNotTouch $untouchable
  dict unset ::held_clock_wires $name
}

# Release
proc release_clock_wires {{access 1}} {
  set count [dict size $::held_clock_wires]
  foreach name [dict keys $::held_clock_wires] {
    release_clock_net $name
  }
  puts "clock wires: $count clock nets released"
  if {$access} {
    pin_access
  }
}


# Comparison of clock wires
# Each wire is written as its layer, its width and its box in database units, and each
# via as its name and place, so that two records compare as text. A record can be
# written to a file and compared in another session (scripts/compare_clock_wires.tcl).
proc clock_wire_text {net} {
  set lines {}
  foreach shape [clock_wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      lappend lines [list via [$via getName] $x $y]
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      lappend lines [list [$layer getName] $width $x1 $y1 $x2 $y2]
    }
  }
  return [lsort $lines]
}

proc clock_wire_record {} {
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      set rule [$net getNonDefaultRule]
      set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
      dict set record [$net getName] [list $rule_name [clock_wire_text $net]]
    }
  }
  return $record
}

proc write_clock_wire_record {record file} {
  set out [open $file w]
  dict for {name entry} $record {
    puts $out [list $name {*}$entry]
  }
  close $out
}

proc read_clock_wire_record {file} {
  set record [dict create]
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[catch {lassign $line name rule shapes}] || [llength $line] != 3} {
      error "clock wires: unreadable line in $file: [string range $line 0 80]"
    }
    dict set record $name [list $rule $shapes]
  }
  close $in
  if {[dict size $record] == 0} {
    error "clock wires: $file holds no clock net"
  }
  return $record
}

# Least width of each routing layer under a net's rule
proc rule_widths {net} {
  set widths [dict create]
  set rule [$net getNonDefaultRule]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set width [$layer getWidth]
    if {$rule ne "NULL"} {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        set width [$layer_rule getWidth]
      }
    }
    dict set widths [$layer getName] $width
  }
  return $widths
}

# Length of a net's wires on each layer, in um, from its text record
proc layer_lengths {lines} {
  set lengths [dict create]
  foreach line $lines {
    if {[lindex $line 0] eq "via"} {
      continue
    }
    lassign $line layer width x1 y1 x2 y2
    dict incr lengths $layer [expr {max($x2 - $x1, $y2 - $y1) - $width}]
  }
  set result {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend result $layer [format %.1f [expr {[dict get $lengths $layer] / 1000.0}]]
  }
  return $result
}

# A net with a non-default rule that was recorded at the start must have the same
# wires at the end, and each one's length on each layer is listed before and after.
# The leaf nets with the default rule are not held, so the router may re-route them;
# each changed one is listed once. Every recorded clock net must still have a wire,
# every clock net must join all of its pins, and no wire of a clock net may be
# narrower than its rule on its layer. The lines go to the log and to the report file;
# the stage stops on any miss.
proc compare_clock_wires {recorded report_file} {
  set block [ord::get_db_block]
  set current [clock_wire_record]
  set lines {}
  set changed {}
  set leaf_changed {}
  set gone {}
  set rule_nets 0
  dict for {name entry} $recorded {
    lassign $entry rule shapes
    if {$rule ne "default"} {
      incr rule_nets
    }
    if {![dict exists $current $name]} {
      lappend gone $name
      continue
    }
    set now [lindex [dict get $current $name] 1]
    if {$now ne $shapes} {
      if {$rule eq "default"} {
        lappend leaf_changed $name
      } else {
        lappend changed $name
      }
    }
    if {$rule ne "default"} {
      lappend lines "clock wires: $name ($rule) before [layer_lengths $shapes] after [layer_lengths $now]"
    }
  }
  set narrow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set widths [rule_widths $net]
    foreach line [lindex [dict get $current [$net getName]] 1] {
      if {[lindex $line 0] ne "via" && [lindex $line 1] < [dict get $widths [lindex $line 0]]} {
        lappend narrow "[$net getName] [lindex $line 0] [lindex $line 1]"
        break
      }
    }
  }
  set open [open_clock_nets]
  lappend lines "clock wires: [dict size $recorded] clock nets routed at the start,\
 $rule_nets of them with a non-default rule; [llength $changed] nets with a non-default rule\
 changed, [llength $leaf_changed] leaf nets with the default rule changed,\
 [llength $gone] without wires, [llength $open] open, [llength $narrow] narrower than their rule"
  foreach kind {changed gone open narrow leaf_changed} {
    foreach item [set $kind] {
      lappend lines "clock wires: $kind $item"
    }
  }
  set out [open $report_file w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
  if {[llength $changed] + [llength $gone] + [llength $open] + [llength $narrow] > 0} {
    error "clock wires: [llength $changed] changed, [llength $gone] without wires,\
 [llength $open] open, [llength $narrow] narrow (see $report_file)"
  }
}

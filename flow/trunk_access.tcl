# Trunk pin access
# The detailed router can reach a trunk pin on Metal3 and climb to Metal4 and Metal5
# some way off. In the eighth pass it left 16.8 um of Metal3 on clk_trunk from
# clk_front_buf/A to a via stack at x = 50.4 um, where the trunk rule allows only the
# via stack and landing metal at the pin. Such a stack moves onto the pin's own Via2,
# and the Metal3 run from there becomes Metal5 at the rule's width on the same line.
# The net's routed text comes from a DEF of the same database, because the Tcl wire
# decoder cannot read the router's patches, and the wire is encoded again from it.

set ::trunk_pin_access 3000

proc trunk_wire_items {text net_name} {
  set start [string first "\n    - $net_name " $text]
  if {$start < 0} {
    error "trunk_access: $net_name is not in the written DEF"
  }
  set stop [string first "\n    - " $text [expr {$start + 1}]]
  set items {}
  foreach line [lrange [split [string range $text $start $stop] \n] 2 end] {
    set line [string trim $line]
    if {$line eq "" || ([string match "+*" $line] && ![string match "+ ROUTED*" $line])} {
      continue
    }
    if {![regexp {^(?:\+ ROUTED|NEW) (\S+)( TAPER)? (.*?)\s*;?$} $line -> layer taper rest]} {
      error "trunk_access: unread line of $net_name: $line"
    }
    set points {}
    set x ""
    set y ""
    while {[regexp {^\(\s*(\S+)\s+(\S+)(?:\s+(\d+))?\s*\)\s*(.*)$} $rest -> point_x point_y ext rest]} {
      if {$point_x ne "*"} {
        set x $point_x
      }
      if {$point_y ne "*"} {
        set y $point_y
      }
      lappend points [list $x $y $ext]
    }
    set via ""
    set rect ""
    if {[regexp {^RECT \(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)$} $rest -> x1 y1 x2 y2]} {
      set rect [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {^(\S+)$} $rest -> via]} {
    } elseif {$rest ne ""} {
      error "trunk_access: unread part of $net_name: $rest"
    }
    lappend items [dict create layer $layer taper [expr {$taper ne ""}] points $points via $via rect $rect]
  }
  return $items
}

proc encode_trunk_wire {net items} {
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach item $items {
    set layer [$tech findLayer [dict get $item layer]]
    if {[dict get $item taper]} {
      $encoder newPath $layer ROUTED
    } else {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    }
    foreach point [dict get $item points] {
      lassign $point x y ext
      # The three-number form is the one with an extension; the property form takes
      # no Tcl integer.
      if {$ext eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $ext
      }
    }
    if {[dict get $item via] ne ""} {
      $encoder addTechVia [$tech findVia [dict get $item via]]
    }
    if {[dict get $item rect] ne ""} {
      $encoder addRect {*}[dict get $item rect]
    }
  }
  $encoder end
}

# The own clock-tree check's rule: a piece within the pin-access distance of a pin, or
# inside the outline of a cell on the net
proc piece_at_pins {x1 y1 x2 y2 boxes outlines} {
  foreach box $outlines {
    if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
      return 1
    }
  }
  foreach box $boxes {
    set dx [expr {max(0, [$box xMin] - $x2, $x1 - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y2, $y1 - [$box yMax])}]
    if {max($dx, $dy) <= $::trunk_pin_access} {
      return 1
    }
  }
  return 0
}

proc item_at {items layer via_pattern x y} {
  set found {}
  set index 0
  foreach item $items {
    if {[dict get $item layer] eq $layer && [string match $via_pattern [dict get $item via]] \
        && [llength [dict get $item points]] == 1 && [lrange [lindex [dict get $item points] 0] 0 1] eq [list $x $y]} {
      lappend found $index
    }
    incr index
  }
  return $found
}

# Shapes of other nets on one layer that come within a distance of a box
proc shapes_near {layer box distance skip} {
  lassign $box x1 y1 x2 y2
  set block [ord::get_db_block]
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getName] eq $skip} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          set shape_layers {}
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set shape_layers [list [[$shape getTechLayer] getName]]
          }
          if {$layer in $shape_layers && [$shape xMax] > $x1 - $distance && [$shape xMin] < $x2 + $distance \
              && [$shape yMax] > $y1 - $distance && [$shape yMin] < $y2 + $distance} {
            lappend found [$net getName]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        if {[[$shape getTechLayer] getName] eq $layer && [$shape xMax] > $x1 - $distance \
            && [$shape xMin] < $x2 + $distance && [$shape yMax] > $y1 - $distance \
            && [$shape yMin] < $y2 + $distance} {
          lappend found [$net getName]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc fix_trunk_access {report_prefix} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  close [file tempfile def_file trunk_access.def]
  write_def $def_file
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  file delete $def_file
  set out [open ${report_prefix}_trunk_access.rpt w]
  set moved 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set boxes {}
    set outlines {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
      lappend outlines [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    set items [trunk_wire_items $text $name]
    set metal5_ext ""
    foreach item $items {
      if {[dict get $item layer] eq "Metal5" && ![dict get $item taper]} {
        set metal5_ext [lindex [dict get $item points] 0 2]
        break
      }
    }
    set changed 0
    set stacks {}
    foreach item $items {
      if {[dict get $item layer] eq "Metal3" && [string match Via3* [dict get $item via]]} {
        lappend stacks [lrange [lindex [dict get $item points] 0] 0 1]
      }
    }
    foreach stack $stacks {
      lassign $stack stack_x stack_y
      if {[piece_at_pins $stack_x $stack_y $stack_x $stack_y $boxes $outlines]} {
        continue
      }
      # Metal3 run from the stack back to a Via2 beside a pin
      set segments {}
      set index 0
      foreach item $items {
        if {[dict get $item layer] eq "Metal3" && [dict get $item via] eq "" && [dict get $item rect] eq "" \
            && [llength [dict get $item points]] == 2} {
          lappend segments $index
        }
        incr index
      }
      set run {}
      set end [list $stack_x $stack_y]
      set access ""
      for {set step 0} {$step < 20 && $access eq ""} {incr step} {
        set next ""
        foreach index $segments {
          if {$index in $run} {
            continue
          }
          lassign [dict get [lindex $items $index] points] first second
          set first [lrange $first 0 1]
          set second [lrange $second 0 1]
          if {$first eq $end} {
            set next [list $index $second]
          } elseif {$second eq $end} {
            set next [list $index $first]
          }
          if {$next ne ""} {
            break
          }
        }
        if {$next eq ""} {
          break
        }
        lappend run [lindex $next 0]
        set end [lindex $next 1]
        if {[llength [item_at $items Metal2 Via2* {*}$end]] && [piece_at_pins {*}$end {*}$end $boxes {}]} {
          set access $end
        }
      }
      # The run is left as it is where the own check takes each of its pieces for pin
      # access (a piece within the distance of a pin or inside a cell on the net).
      set off_pin 0
      foreach index $run {
        lassign [dict get [lindex $items $index] points] first second
        set x1 [expr {min([lindex $first 0], [lindex $second 0]) - 100}]
        set y1 [expr {min([lindex $first 1], [lindex $second 1]) - 100}]
        set x2 [expr {max([lindex $first 0], [lindex $second 0]) + 100}]
        set y2 [expr {max([lindex $first 1], [lindex $second 1]) + 100}]
        if {![piece_at_pins $x1 $y1 $x2 $y2 $boxes $outlines]} {
          set off_pin 1
        }
      }
      if {!$off_pin && $access ne ""} {
        continue
      }
      if {$access eq "" || $metal5_ext eq ""} {
        puts $out "$name: via stack at ($stack_x, $stack_y) is off its pins, and no Metal3 run leads it to a pin's Via2"
        error "trunk_access: $name has a via stack off its pins at ($stack_x, $stack_y) that cannot be moved"
      }
      lassign $access access_x access_y

      # New shapes, checked against other nets before any change
      set half [expr {[[$rule getLayerRule [$tech findLayer Metal5]] getWidth] / 2}]
      set spacing [[$rule getLayerRule [$tech findLayer Metal5]] getSpacing]
      foreach index $run {
        lassign [dict get [lindex $items $index] points] first second
        set box [list [expr {min([lindex $first 0], [lindex $second 0]) - $half}] \
          [expr {min([lindex $first 1], [lindex $second 1]) - $half}] \
          [expr {max([lindex $first 0], [lindex $second 0]) + $half}] \
          [expr {max([lindex $first 1], [lindex $second 1]) + $half}]]
        set others [shapes_near Metal5 $box $spacing $name]
        if {[llength $others]} {
          error "trunk_access: Metal5 for $name at $box would come within $spacing of $others"
        }
      }
      set metal4_spacing [[$rule getLayerRule [$tech findLayer Metal4]] getSpacing]
      set pad [list [expr {$access_x - 600}] [expr {$access_y - 600}] [expr {$access_x + 600}] [expr {$access_y + 600}]]
      set others [shapes_near Metal4 $pad $metal4_spacing $name]
      if {[llength $others]} {
        error "trunk_access: a Metal4 pad for $name at ($access_x, $access_y) would come within $metal4_spacing of $others"
      }

      # Items out: the Metal3 run, the stack and the patches on it
      set dropped $run
      foreach layer {Metal3 Metal4} pattern {Via3* Via4*} {
        lappend dropped {*}[item_at $items $layer $pattern $stack_x $stack_y]
      }
      set patches {}
      set index 0
      foreach item $items {
        if {[dict get $item rect] ne "" && [lrange [lindex [dict get $item points] 0] 0 1] eq [list $stack_x $stack_y]} {
          lappend dropped $index
          lappend patches $item
        }
        incr index
      }
      set via3 [dict get [lindex $items [lindex [item_at $items Metal3 Via3* $stack_x $stack_y] 0]] via]
      set via4 [dict get [lindex $items [lindex [item_at $items Metal4 Via4* $stack_x $stack_y] 0]] via]
      set kept {}
      set index 0
      foreach item $items {
        if {$index ni $dropped} {
          lappend kept $item
        }
        incr index
      }

      # Items in: the stack on the pin's Via2, its patches, and the run on Metal5
      lappend kept [dict create layer Metal3 taper 0 points [list [list $access_x $access_y ""]] via $via3 rect ""]
      lappend kept [dict create layer Metal4 taper 0 points [list [list $access_x $access_y ""]] via $via4 rect ""]
      foreach patch $patches {
        dict set patch points [list [list $access_x $access_y ""]]
        lappend kept $patch
      }
      set length 0
      foreach index $run {
        lassign [dict get [lindex $items $index] points] first second
        lappend kept [dict create layer Metal5 taper 0 \
          points [list [list {*}[lrange $first 0 1] $metal5_ext] [list {*}[lrange $second 0 1] $metal5_ext]] \
          via "" rect ""]
        incr length [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
      }
      set items $kept
      set changed 1
      incr moved
      puts $out [format "%s: via stack moved from (%.3f, %.3f) to the pin's Via2 at (%.3f, %.3f), %.2f um of Metal3 now Metal5" \
        $name [to_micron $stack_x] [to_micron $stack_y] [to_micron $access_x] [to_micron $access_y] [to_micron $length]]
    }
    if {$changed} {
      encode_trunk_wire $net $items
    }
  }
  puts $out "trunk access: $moved via stacks moved"
  close $out
  puts [exec cat ${report_prefix}_trunk_access.rpt]
  return $moved
}

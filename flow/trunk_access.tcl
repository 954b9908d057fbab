# Trunk pin access
# The detailed router can reach a trunk pin on Metal3 and climb to Metal4 and Metal5
# some way off. In the eighth pass it left 16.8 um of Metal3 on clk_trunk from
# clk_front_buf/A to a via stack at x = 50.4 um, where the trunk rule allows only the
# via stack and landing metal at the pin. Every Metal3 run from a pin's Via2 to a via
# stack that is not wholly pin access gets a stack on that Via2, and the run becomes
# Metal5 at the rule's width on the same line. The old stack goes where nothing else
# lands on it, and stays where it also serves a pin or other Metal3.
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

# The own clock-tree check's rule: a piece off Metal4 and Metal5 is pin access when it
# lies wholly within this distance of one pin shape (0.6 um, from the via stack's
# minimum-area landing metal).
set ::trunk_pin_access 600

# Pin shapes of a net in the block's coordinates, ports as their boxes
proc trunk_pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        switch $orient {
          R0 {lappend shapes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]}
          MX {lappend shapes [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]]}
          MY {lappend shapes [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]]}
          R180 {lappend shapes [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] \
            [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]]}
          default {error "trunk_access: [$inst getName] has orientation $orient"}
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

proc piece_at_pins {x1 y1 x2 y2 pins} {
  foreach pin $pins {
    lassign $pin pin_x1 pin_y1 pin_x2 pin_y2
    if {max($pin_x1 - $x1, $x2 - $pin_x2, $pin_y1 - $y1, $y2 - $pin_y2) <= $::trunk_pin_access} {
      return 1
    }
  }
  return 0
}

# A wire segment of 0.20 um as a box
proc segment_at_pins {item pins} {
  lassign [dict get $item points] first second
  return [piece_at_pins [expr {min([lindex $first 0], [lindex $second 0]) - 100}] \
    [expr {min([lindex $first 1], [lindex $second 1]) - 100}] \
    [expr {max([lindex $first 0], [lindex $second 0]) + 100}] \
    [expr {max([lindex $first 1], [lindex $second 1]) + 100}] $pins]
}

proc is_segment {item layer} {
  return [expr {[dict get $item layer] eq $layer && [dict get $item via] eq "" \
    && [dict get $item rect] eq "" && [llength [dict get $item points]] == 2}]
}

# Segments on a layer with an end at a point
proc segments_at {items layer x y} {
  set found {}
  set index 0
  foreach item $items {
    if {[is_segment $item $layer]} {
      foreach point [dict get $item points] {
        if {[lrange $point 0 1] eq [list $x $y]} {
          lappend found $index
          break
        }
      }
    }
    incr index
  }
  return $found
}

proc patches_at {items layer x y} {
  set found {}
  set index 0
  foreach item $items {
    if {[dict get $item layer] eq $layer && [dict get $item rect] ne "" \
        && [lrange [lindex [dict get $item points] 0] 0 1] eq [list $x $y]} {
      lappend found $index
    }
    incr index
  }
  return $found
}

# Metal3 runs from a via stack to a pin's Via2, each as the end point and the
# segments on the way
proc runs_to_pins {items stack pins} {
  set runs {}
  set open [list [list $stack {}]]
  while {[llength $open]} {
    set open [lassign $open entry]
    lassign $entry end run
    if {[llength $run] >= 20} {
      continue
    }
    foreach index [segments_at $items Metal3 {*}$end] {
      if {$index in $run} {
        continue
      }
      lassign [dict get [lindex $items $index] points] first second
      set next [expr {[lrange $first 0 1] eq $end ? [lrange $second 0 1] : [lrange $first 0 1]}]
      if {$next eq $stack} {
        continue
      }
      set path [concat $run $index]
      if {[llength [item_at $items Metal2 Via2* {*}$next]] && [piece_at_pins {*}$next {*}$next $pins]} {
        lappend runs [list $next $path]
      } else {
        lappend open [list $next $path]
      }
    }
  }
  return $runs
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

# Metal4 of a stack moved onto a pin, relative to the pin's Via2: the Metal4 landings
# of the Via3 and Via4 that the stack takes from the old one (fix_trunk_access), and
# the Metal4 patch that it takes there, shaped as the router's or 0.20 x 0.57 um
proc via_rect {name layer} {
  foreach box [[[ord::get_db_tech] findVia $name] getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "trunk_access: via $name has no shape on $layer"
}

proc stack_metal4_rects {items stack_x stack_y} {
  set via3_items [item_at $items Metal3 Via3* $stack_x $stack_y]
  set via4_items [item_at $items Metal4 Via4* $stack_x $stack_y]
  set via3 [dict get [lindex $items [lindex $via3_items 0]] via]
  set via4 [expr {[llength $via4_items] ? [dict get [lindex $items [lindex $via4_items 0]] via] : "Via4_YX"}]
  set patch {-100 -570 100 0}
  foreach index [patches_at $items Metal4 $stack_x $stack_y] {
    set patch [dict get [lindex $items $index] rect]
  }
  return [list [via_rect $via3 Metal4] [via_rect $via4 Metal4] $patch]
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
  set left 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set pins [trunk_pin_shapes $net]
    set items [trunk_wire_items $text $name]
    set metal5_ext ""
    foreach item $items {
      if {[dict get $item layer] eq "Metal5" && ![dict get $item taper]} {
        set metal5_ext [lindex [dict get $item points] 0 2]
        break
      }
    }
    set changed 0
    set refused {}
    set refusals {}
    set unmovable {}

    # One run at a time, since each move changes the items
    for {set round 0} {$round < 20} {incr round} {
      set found ""
      foreach item $items {
        if {[dict get $item layer] ne "Metal3" || ![string match Via3* [dict get $item via]]} {
          continue
        }
        set stack [lrange [lindex [dict get $item points] 0] 0 1]
        set all_runs [runs_to_pins $items $stack $pins]
        set runs {}
        foreach run $all_runs {
          if {[list $stack [lindex $run 0]] ni $refused} {
            lappend runs $run
          }
        }
        set off_pin 0
        foreach index [segments_at $items Metal3 {*}$stack] {
          if {![segment_at_pins [lindex $items $index] $pins]} {
            set off_pin 1
          }
        }
        # Metal3 between two via stacks, with no pin on it, is not a pin-access run.
        # It stays as it is and is reported, and the own clock-tree check fails on it.
        if {[llength $all_runs] == 0 && $off_pin} {
          if {$stack ni $unmovable} {
            lappend unmovable $stack
            incr left
            puts $out "$name: via stack at ([join $stack {, }]) has Metal3 off its pins, and no Metal3 run leads it to a pin's Via2; left in place"
          }
          continue
        }
        # A run whose pieces all lie within the pin-access distance stays as it is.
        foreach run $runs {
          foreach index [lindex $run 1] {
            if {![segment_at_pins [lindex $items $index] $pins]} {
              set found [list $stack {*}$run]
              break
            }
          }
          if {$found ne ""} {
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        break
      }
      lassign $found stack access run
      lassign $stack stack_x stack_y
      lassign $access access_x access_y
      if {$metal5_ext eq ""} {
        set metal5_ext [expr {[[$rule getLayerRule [$tech findLayer Metal5]] getWidth] / 2}]
      }

      # New shapes, checked against other nets before any change
      # A run that would come too close to another net stays on Metal3 and is reported,
      # and the own clock-tree check then fails on it.
      set conflict ""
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
          set conflict "Metal5 at $box would come within $spacing of [join $others {, }]"
        }
      }
      # A branch that joins the run between its ends, such as a trunk diode's Via2,
      # would lose its connection once the Metal3 is gone.
      set index 0
      foreach item $items {
        if {$index ni $run && ([dict get $item layer] eq "Metal3" \
            || ([dict get $item layer] eq "Metal2" && [string match Via2* [dict get $item via]]))} {
          foreach point [dict get $item points] {
            set point [lrange $point 0 1]
            if {$point eq $stack || $point eq $access} {
              continue
            }
            lassign $point x y
            foreach segment $run {
              lassign [dict get [lindex $items $segment] points] first second
              if {$x >= min([lindex $first 0], [lindex $second 0]) && $x <= max([lindex $first 0], [lindex $second 0]) \
                  && $y >= min([lindex $first 1], [lindex $second 1]) && $y <= max([lindex $first 1], [lindex $second 1])} {
                set conflict [format "a branch joins the run at (%.3f, %.3f)" [to_micron $x] [to_micron $y]]
              }
            }
          }
        }
        incr index
      }
      # The stack's Metal4 at the pin is pin access at single width: the landings of its
      # Via3 and Via4 and the minimum-area patch that the move adds there, each held to
      # the layer's own spacing. A square of 1.2 um at the rule's double spacing refused
      # four runs of the eleventh pass's first round whose nearest Metal4 lay 0.235 um
      # and more from these shapes.
      set metal4_spacing [[$tech findLayer Metal4] getSpacing]
      set others {}
      foreach rect [stack_metal4_rects $items $stack_x $stack_y] {
        lassign $rect x1 y1 x2 y2
        lappend others {*}[shapes_near Metal4 [list [expr {$access_x + $x1}] [expr {$access_y + $y1}] \
          [expr {$access_x + $x2}] [expr {$access_y + $y2}]] $metal4_spacing $name]
      }
      set others [lsort -unique $others]
      if {[llength $others] && $conflict eq ""} {
        set conflict "the stack's Metal4 at the pin would come within $metal4_spacing of [join $others {, }]"
      }
      if {$conflict ne ""} {
        lappend refused [list $stack $access]
        lappend refusals [list [dict get [lindex $items [lindex $run 0]] points] \
          [format "%s: Metal3 run from the pin's Via2 at (%.3f, %.3f) to the via stack at (%.3f, %.3f) left in place, %s" \
            $name [to_micron $access_x] [to_micron $access_y] [to_micron $stack_x] [to_micron $stack_y] $conflict]]
        continue
      }

      # What the stack keeps
      # Its Via3 stays where the stack also lands on a pin's Via2 or other Metal3, and
      # then its Via4 takes the new Metal5 down, as it does where Metal4 wire arrives.
      set via3_items [item_at $items Metal3 Via3* $stack_x $stack_y]
      set via4_items [item_at $items Metal4 Via4* $stack_x $stack_y]
      set via3 [dict get [lindex $items [lindex $via3_items 0]] via]
      set via4 [expr {[llength $via4_items] ? [dict get [lindex $items [lindex $via4_items 0]] via] : "Via4_YX"}]
      set other_metal3 0
      foreach index [segments_at $items Metal3 $stack_x $stack_y] {
        if {$index ni $run} {
          set other_metal3 1
        }
      }
      set keep_via3 [expr {$other_metal3 || [llength [item_at $items Metal2 Via2* $stack_x $stack_y]]}]
      set keep_via4 [expr {$keep_via3 || [llength [segments_at $items Metal4 $stack_x $stack_y]]}]
      set dropped $run
      set patches {}
      foreach layer {Metal3 Metal4} keep [list $keep_via3 $keep_via4] via_items [list $via3_items $via4_items] {
        foreach index [patches_at $items $layer $stack_x $stack_y] {
          lappend patches [lindex $items $index]
          if {!$keep} {
            lappend dropped $index
          }
        }
        if {!$keep} {
          lappend dropped {*}$via_items
        }
      }
      set kept {}
      set index 0
      foreach item $items {
        if {$index ni $dropped} {
          lappend kept $item
        }
        incr index
      }
      if {$keep_via4 && [llength $via4_items] == 0} {
        lappend kept [dict create layer Metal4 taper 0 points [list [list $stack_x $stack_y ""]] via $via4 rect ""]
      }

      # Stack on the pin's Via2
      # A pin that already carries a stack keeps it as it is.
      foreach layer {Metal3 Metal4} via [list $via3 $via4] {
        if {[llength [item_at $kept $layer [string map {Metal Via} $layer]* $access_x $access_y]] == 0} {
          lappend kept [dict create layer $layer taper 0 points [list [list $access_x $access_y ""]] via $via rect ""]
        }
      }

      # Minimum-area patches
      # Metal3 and Metal4 between stacked cuts with no wire of their own need a patch,
      # at both ends of the run, shaped as the router's.
      foreach point [list $access $stack] {
        foreach layer {Metal3 Metal4} {
          set cuts [llength [item_at $kept Metal3 Via3* {*}$point]]
          if {$layer eq "Metal4"} {
            incr cuts [llength [item_at $kept Metal4 Via4* {*}$point]]
          }
          if {$cuts == 0 || [llength [segments_at $kept $layer {*}$point]] \
              || [llength [patches_at $kept $layer {*}$point]]} {
            continue
          }
          set patch [dict create layer $layer taper 1 points {} via "" \
            rect [expr {$layer eq "Metal3" ? {-570 -100 0 100} : {-100 -570 100 0}}]]
          foreach item $patches {
            if {[dict get $item layer] eq $layer} {
              set patch $item
            }
          }
          dict set patch points [list [list {*}$point ""]]
          lappend kept $patch
        }
      }

      # Run on Metal5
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
      puts $out [format "%s: %.2f um of Metal3 from the pin's Via2 at (%.3f, %.3f) to the via stack at (%.3f, %.3f) now Metal5, with a stack on the pin%s" \
        $name [to_micron $length] [to_micron $access_x] [to_micron $access_y] [to_micron $stack_x] [to_micron $stack_y] \
        [expr {$keep_via3 ? ", the old stack kept" : ", the old stack removed"}]]
    }
    if {$changed} {
      encode_trunk_wire $net $items
    }

    # Refused runs that no move from their other end has taken
    set reported {}
    foreach refusal $refusals {
      lassign $refusal points line
      foreach item $items {
        if {[is_segment $item Metal3] && [dict get $item points] eq $points && $points ni $reported} {
          lappend reported $points
          puts $out $line
          incr left
          break
        }
      }
    }
  }
  puts $out "trunk access: $moved Metal3 runs moved, $left left in place"
  close $out
  puts [exec cat ${report_prefix}_trunk_access.rpt]
  return $moved
}

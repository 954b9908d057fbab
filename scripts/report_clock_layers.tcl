# Routed length of the clock trunk nets by layer and width
# Run: CLOCK_DB=build/rainy_avg/eco.odb openroad -no_init -exit scripts/report_clock_layers.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/rainy_avg/final.odb"}]
set root_gates {u_cg_ratio u_cg_lane_n u_cg_lane_s u_cg_out}
set repeater_pattern {^clk_(root|trunk|front)(_(east|west|north|south))?_buf$}

proc fail {message} {
  puts "FAIL clock_layers: $message"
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
puts "clock_layers: [llength $trunk] trunk nets, $repeaters named repeaters on them, from $database"

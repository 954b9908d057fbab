# Small layout picture with the units, SRAMs and clock trunk in colour
# Run: IMAGE_DB=... IMAGE_FILE=....png [IMAGE_WIDTH=pixels]
#   QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/layout_picture.tcl

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set width 720
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set image [file normalize $::env(IMAGE_FILE)]

# Unit colours
# The GUI has eight fixed highlight groups, and the swatch colours below are those
# groups as they are drawn over the black background. The crossings and reset
# synchronizers share one group because they are too small to tell apart here.
set units {
  u_rx_gate           0 #19ef19 u_rx_gate
  u_ratio_unit        1 #f0f019 u_ratio_unit
  u_lane1             2 #19eff0 u_lane1
  u_lane2             3 #ef19ef u_lane2
  u_readout           4 #ef1919 u_readout
  u_apb_regs          5 #1a831b u_apb_regs
  u_cfg_sync          6 #872a88 crossings
  u_status_sync       6 #872a88 crossings
  u_reset_sync_engine 6 #872a88 crossings
  u_reset_sync_apb    6 #872a88 crossings
  u_engine_ctrl       7 #2a2ae6 u_engine_ctrl
}
set group_of_unit {}
foreach {unit group colour label} $units {
  dict set group_of_unit $unit $group
}

# Cells by unit
# Synthesis flattened the logic, so only registers, SRAMs and kept cells carry their
# unit's prefix. Every other cell goes with the nearest prefixed cell that it drives,
# which puts logic, repair and hold buffers in the unit that captures their output.
# Cells that drive no prefixed cell (port buffers) then go with their nearest driver.
# Clock buffers, clock gates and the tree's dummy loads stay uncoloured.
set group_of {}
set seeds {}
set cells 0
set clock_cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ni {CORE BLOCK}} {
    continue
  }
  if {$type eq "CORE"} {
    incr cells
  }
  set id [$inst getId]
  set prefix ""
  regexp {^([^.]+)\.} [$inst getName] -> prefix
  if {[dict exists $group_of_unit $prefix]} {
    dict set group_of $id [dict get $group_of_unit $prefix]
    lappend seeds $inst
    continue
  }
  set outputs {}
  set clock_input 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend outputs [$net getSigType]
    } elseif {[$net getSigType] eq "CLOCK"} {
      set clock_input 1
    }
  }
  if {"CLOCK" in $outputs || ($clock_input && $outputs eq "")} {
    dict set group_of $id clock
    incr clock_cells
  } elseif {$prefix ne ""} {
    error "layout_picture: no colour for unit $prefix ([$inst getName])"
  }
}

proc spread {queue from_type to_type} {
  upvar group_of group_of
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set group [dict get $group_of [$inst getId]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne $from_type || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach pin [$net getITerms] {
        set other [$pin getInst]
        set id [$other getId]
        if {[$pin getIoType] eq $to_type && ![dict exists $group_of $id]
            && [[$other getMaster] getType] eq "CORE"} {
          dict set group_of $id $group
          lappend queue $other
        }
      }
    }
  }
  return $queue
}
set queue [spread $seeds INPUT OUTPUT]
set queue [spread $queue OUTPUT INPUT]

set counts {}
foreach inst $queue {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set group [dict get $group_of [$inst getId]]
    gui::highlight_inst [$inst getName] $group
    dict incr counts $group
  }
}
set coloured [tcl::mathop::+ {*}[dict values $counts]]
puts "layout_picture: cells by highlight group [lsort -stride 2 -integer $counts]"
puts "layout_picture: $clock_cells clock cells, [expr {$cells - $clock_cells - $coloured}] others uncoloured"

# Clock trunk
# The clock port net, the clk_trunk nets of the root buffer and repeaters, and the
# output of each clock gate on them up to its first buffer.
set trunk [list [[$block findBTerm clk] getNet]]
foreach net [$block getNets] {
  if {[string match clk_trunk* [$net getName]]} {
    lappend trunk $net
  }
}
set gates 0
foreach net $trunk {
  foreach iterm [$net getITerms] {
    set gated [[$iterm getInst] findITerm GCLK]
    if {[$iterm getIoType] eq "INPUT" && $gated ne "NULL"} {
      lappend trunk [$gated getNet]
      incr gates
    }
  }
}
if {$gates == 0} {
  error "layout_picture: no clock gate on the clock trunk"
}
puts "layout_picture: trunk nets [lmap net $trunk {$net getName}]"

# Layout view
# Only cells and the SRAMs' pins and obstructions are drawn, with every layer in one
# colour so that the SRAMs read as blocks. Fill cells and all routing are hidden. The
# SRAM swatch in the key is the lighter shade that the overlapping layers give.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" color "#7890a8"
  }
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($coordinate) / $dbu}
}]
file delete $image
save_image -area $area -width $width $image
if {![file exists $image]} {
  error "layout_picture: no image written to $image"
}

# Trunk wires
# The double-width trunk wires are 0.4 um, about a tenth of a pixel at 720 pixels, so
# the routed segments of the trunk nets are drawn over the picture as 3-pixel lines.
set scale [expr {$width / $die_width}]
set height [expr {round($die_height * $scale)}]
set lines {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "layout_picture: trunk net [$net getName] is not routed"
  }
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set x0 [expr {([$shape xMin] - [$die xMin]) * $scale / $dbu}]
      set x1 [expr {([$shape xMax] - [$die xMin]) * $scale / $dbu}]
      set y0 [expr {$height - ([$shape yMin] - [$die yMin]) * $scale / $dbu}]
      set y1 [expr {$height - ([$shape yMax] - [$die yMin]) * $scale / $dbu}]
      if {$x1 - $x0 > abs($y1 - $y0)} {
        set y [expr {($y0 + $y1) / 2}]
        lappend lines [format "line %.1f,%.1f %.1f,%.1f" $x0 $y $x1 $y]
      } else {
        set x [expr {($x0 + $x1) / 2}]
        lappend lines [format "line %.1f,%.1f %.1f,%.1f" $x $y0 $x $y1]
      }
    }
  }
}

# Key below the layout
set key {}
foreach {unit group colour label} $units {
  if {[lsearch -exact -index 1 $key $label] < 0} {
    lappend key [list $colour $label]
  }
}
lappend key {#97b5d4 SRAM} {#96969a "clock cells"} {#ffffff "clock trunk"}
set columns 6
set row_height 18
set column_width [expr {$width / $columns}]
set rows [expr {([llength $key] + $columns - 1) / $columns}]
set key_draw {}
set index 0
foreach entry $key {
  lassign $entry colour label
  set x [expr {($index % $columns) * $column_width + 6}]
  set y [expr {$height + 6 + ($index / $columns) * $row_height}]
  lappend key_draw -fill $colour -draw "rectangle $x,[expr {$y + 2}] [expr {$x + 10}],[expr {$y + 12}]"
  lappend key_draw -fill white -annotate +[expr {$x + 16}]+[expr {$y + 12}] $label
  incr index
}

exec convert $image -background black -extent ${width}x[expr {$height + 8 + $rows * $row_height}] \
  -stroke white -strokewidth 3 -draw [join $lines " "] -stroke none \
  -font DejaVu-Sans -pointsize 12 {*}$key_draw \
  +dither -colors 64 -strip $image
puts "layout_picture: wrote $image"

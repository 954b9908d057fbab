# Hold repair on the routed database
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]
source [file join [file dirname [info script]] trunk_access.tcl]

set start [clock seconds]

# Round
# The first round starts from the final stage and the second from the first round,
# each with the parasitics extracted at the end of the round before.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "final"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
set ::clock_tree_built 1
set reports $::out_dir/reports
file mkdir $reports

# Margins
# The rounds aim at 0.35 ns of setup at slow. In the fourth pass the routed result
# came out below the round's own view by up to 0.029 ns of hold and 0.060 ns of
# setup, so hold is repaired to 0.05 ns and setup to 0.41 ns.
set hold_margin 0.05
set setup_target 0.35
set setup_margin 0.41
# Hold repair takes the first driver on the path whose loads can bear a delay cell
# within its setup margin. At 0.10 ns the eighth pass put a 0.64 ns delay cell on the
# join register's Q, ahead of the squaring multiplier, to fix a scan input two levels
# on, and setup fell from 0.453 to 0.309 ns. Hold repair therefore keeps the setup
# target, and the delay lands on the scan input's own buffer.
set hold_setup_margin $setup_target
# The fifth pass ended with a data pin at 0.720 ns of slew against 0.75 ns, at the far
# load of a routed net with 0.21 pF of wire, which repair_design with its 10% margin
# left as it was. The routed nets that repair_long_nets buffers are therefore judged
# against the limit less 10% as well.
set slew_margin 0.10

# Design limit of the constraints (set_max_transition, set_max_fanout)
proc design_limit {command} {
  set file [file join [file dirname $::sdc_file] rainy_avg_common.sdc]
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp [format {\n%s ([0-9.]+) \[current_design\]} $command] $text -> limit]} {
    error "design_limit: no $command on the design in $file"
  }
  return $limit
}

# Loads of a net as the timer counts them: cell inputs, the antenna diodes among
# them apart, and output ports
proc net_loads {net} {
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
      lappend diodes $iterm
    } else {
      lappend loads $iterm
    }
  }
  set ports 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr ports
    }
  }
  return [list $loads $diodes $ports]
}

# Fanout split by setup slack
# The given number of loads with the least slack stay on the driver, and the others
# move to a buf_4 at their centre.
proc split_fanout {net loads keep name net_name} {
  set ranked {}
  foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend ranked [list [get_property $pin slack_max] $pin $iterm]
  }
  set moved [lrange [lsort -real -index 0 $ranked] $keep end]
  set x 0
  set y 0
  foreach entry $moved {
    lassign [[[lindex $entry 2] getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $moved]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap entry $moved {lindex $entry 1}] \
    -location [list [to_micron [expr {$x / $count}]] [to_micron [expr {$y / $count}]]] \
    -buffer_name $name -net_name $net_name
  puts "split_fanout: [$net getName] keeps $keep loads, $count moved to $name"
}

# Pins of every signal net, with the place and master of each cell on it
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::plain_fill_cells [[$inst getMaster] getName]] < 0} {
      incr count
    }
  }
  return $count
}

# SPEF text without the D_NET sections of the named nets
# A name that the name map lacks stops the stage, since the caller took it from the
# extraction.
proc spef_without_nets {text names} {
  set map_start [string first "\n*NAME_MAP\n" $text]
  set map_end [string first "\n*PORTS" $text $map_start]
  if {$map_start < 0 || $map_end < 0} {
    error "spef_without_nets: no name map ending at *PORTS"
  }
  set indices [dict create]
  foreach line [split [string range $text $map_start $map_end] \n] {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index mapped]} {
      dict set indices $mapped $index
    }
  }
  foreach name $names {
    set mapped [string map {[ \\[ ] \\] / \\/} $name]
    if {![dict exists $indices $mapped] && ![dict exists $indices $name]} {
      error "spef_without_nets: $name is not in the name map"
    }
    set index [expr {[dict exists $indices $mapped] ? [dict get $indices $mapped] : [dict get $indices $name]}]
    set start [string first "\n*D_NET $index " $text]
    if {$start < 0} {
      error "spef_without_nets: no D_NET for $name ($index)"
    }
    set stop [string first "\n*END\n" $text $start]
    if {$stop < 0} {
      error "spef_without_nets: the D_NET of $name has no *END"
    }
    set text [string replace $text [expr {$start + 1}] [expr {$stop + 5}]]
  }
  return $text
}

# Both corners with the parasitics of the stage before
# The SPEF is read rather than extracted here, because extraction in this session
# leaves non-orthogonal wires in the database and the detailed router then stops with
# DRT-1010.
define_corners slow fast
foreach lib $::slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $::fast_libs {
  read_liberty -corner fast $lib
}
read_db $::out_dir/$eco_from.odb
set_corner_rc
set_dont_use $::dont_use_cells
read_corner_spefs $eco_from
read_sdc $::sdc_file
report_stage ${eco_to}_start
set block [ord::get_db_block]

# Trunk via stacks off their pins move onto them before the clock wires are recorded,
# so that the round holds and compares the moved wires (trunk_access.tcl).
fix_trunk_access $reports/${eco_to}
record_clock_wires $reports/${eco_to}_clock_wires_start.txt

# Open nets
# The router can leave a net open, which extraction shows as a partially annotated
# driver. Such a net loses its wire here and is routed again with the round's changes.
set reopened {}
foreach name [open_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend reopened $name
  }
}
puts "$eco_to: [llength $reopened] open nets to route again: $reopened"

# Balance chains that routing made late
# The tree stage balances its subtrees with buf_2 chains timed on placement
# estimates, and a long chain comes out slower once routed. In the eleventh pass the
# stream FIFOs' subtrees, behind ten stages, reached 2.53 ns at slow on the routed
# database against a median register of 2.17 ns, and set the tree's skew at 0.609 ns
# against 0.6. Arrivals are read at slow with the constraints' derates, and clock
# gates pass through. A chain whose subtree's latest register arrives more than
# 0.25 ns after the median register loses one stage from its end for each 0.13 ns, a
# routed stage, that it is over. The chains change before the incremental global
# route starts and the parasitics are estimated, since a net changed in the database
# after that stops the next repair with EST-0104 (inconsistent parasitics state). The
# chains' nets are routed again in the round, and their old extracted parasitics are
# left out when the SPEF is read again.
proc subtree_arrival {net} {
  set latest -1e9
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]
          && [$inst findITerm GCLK] eq "NULL"} {
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          set latest [expr {max($latest, $arrival)}]
        }
        continue
      }
      foreach output {X GCLK} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $latest
}

proc trim_balance_chains {prefix} {
  set block [ord::get_db_block]
  set arrivals {}
  set chains [dict create]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"
        && [$clock getNet] ne "NULL" && [[$clock getNet] getSigType] eq "CLOCK"} {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
      }
    }
    if {[regexp {^(.+)_delay_([0-9]+)_buf$} [$inst getName] -> chain stage]} {
      dict lappend chains $chain [list $stage $inst]
    }
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set changed {}
  set removed 0
  dict for {chain stages} $chains {
    set stages [lsort -integer -index 0 $stages]
    set end [lindex $stages end 1]
    set latest [subtree_arrival [[$end findITerm X] getNet]]
    set over [expr {$latest - $median - 0.25}]
    if {$over <= 0} {
      continue
    }
    set count [expr {min([llength $stages], int(ceil($over / 0.13)))}]
    for {set i 0} {$i < $count} {incr i} {
      set stage [lindex $stages end-$i 1]
      set input [[$stage findITerm A] getNet]
      set output [[$stage findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      lappend changed [$input getName] [$output getName]
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output
      incr removed
    }
    puts [format "%s: balance chain %s, latest register %.3f ns against a median of %.3f ns, %d of %d stages removed" \
      $prefix $chain $latest $median $count [llength $stages]]
  }
  puts "$prefix: $removed balance stages removed"
  return [lsort -unique $changed]
}

set trimmed [trim_balance_chains $eco_to]
foreach name $trimmed {
  dict unset ::recorded_clock_wires $name
}


# Fill out
remove_fillers
set cells_before [cell_count]
set pins_before [net_pins]
foreach name $trimmed {
  dict unset pins_before $name
}
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Electrical, setup and hold repair on the extracted parasitics
# The routed nets without repair buffers break the slew limit, so repair_design runs
# first, with the test ports free. Hold is repaired under the functional constraints
# and then under the shift constraints, whose free scan_en reaches every SCE pin.
# Setup is timed again under the functional constraints at the end.
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
  -clock $::clock_min_layer-$::max_signal_layer
foreach {layer adjustment} $::layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The trimmed chains' nets go to the incremental route: a load is reconnected, which
# marks the net, ahead of the estimate, since a clock net reconnected after it stops the
# next repair with EST-0104. Their old wires go with those of the other changed nets.
foreach name $trimmed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# Routed nets keep their extracted parasitics, while every net that the repair changes
# is estimated from its placement. Without the estimate a new net has no wire at all.
# The estimate must follow the incremental start (else EST-0104), and the SPEF is read
# again over it. The nets of trimmed balance chains are left out of it, and the timer
# then finds them unannotated, so they are timed without wire until the round's
# extraction.
estimate_parasitics -placement
if {[llength $trimmed]} {
  set in [open $::out_dir/$eco_from.spef]
  set text [read $in]
  close $in
  set out [open $::out_dir/${eco_from}_trimmed.spef w]
  puts -nonewline $out [spef_without_nets $text $trimmed]
  close $out
  read_corner_spefs ${eco_from}_trimmed
} else {
  read_corner_spefs $eco_from
}

# Reconnecting a pin marks a reopened net for the incremental global route, so it gets
# new guides.
foreach name $reopened {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}

# Register clock pins over the tree's slew target
# Register clock-pin slew is held to the tree's target of 0.23 ns at slow, which is
# what sign-off's 150 ps at typical comes to. The tree stage keeps each leaf within one
# zone of the floorplan, so this is a guard: a leaf grouped across the macro rows once
# came to 232 ps at typical. A leaf with a pin over the target is split by the side of
# its driver that each register lies on, and each side with a pin over the target
# moves to a buf_4 of its own at its registers' centre, driven from the leaf driver's
# input net where that net has room. A driver left without loads is removed. The nets
# lose their wires and are routed again in the round, with the rule nets among them
# dropped from the record of clock wires that the round keeps.
set clock_pin_slew_limit 0.35
set register_pin_slew_limit $::clock_slew_target
set far_nets {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/CLK]
    if {[get_property $pin slew_max] > $register_pin_slew_limit} {
      lappend far_nets [$net getName]
      break
    }
  }
}
set leaf_nets {}
set leaf_count 0
foreach name $far_nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    puts "$eco_to: clock pins over $register_pin_slew_limit ns on $name left, no driver"
    continue
  }
  lassign [$driver getLocation] driver_x driver_y

  # Registers by side of the driver, and the sides with a pin over the target
  set sides [dict create north {} south {}]
  set far_sides {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set side [expr {[lindex [$inst getLocation] 1] > $driver_y ? "north" : "south"}]
    dict lappend sides $side $iterm
    if {[get_property [sta::find_pin [$inst getName]/CLK] slew_max] > $register_pin_slew_limit} {
      lappend far_sides $side
    }
  }
  set far_sides [lsort -unique $far_sides]
  set moved 0
  foreach side $far_sides {
    incr moved [llength [dict get $sides $side]]
  }
  set emptied [expr {$moved == $loads}]

  set parent [[$driver findITerm A] getNet]
  set parent_loads 0
  if {$parent ne "NULL"} {
    foreach iterm [$parent getITerms] {
      incr parent_loads [$iterm isInputSignal]
    }
  }
  $net setDoNotTouch 0
  if {$parent ne "NULL"} {
    $parent setDoNotTouch 0
  }

  # With no room on the input net, the driver moves to the centre of the side with
  # more registers and drives the other side through a buf_4 at that side's centre.
  # It is left out of the locked cells, so that legalization finds it a site.
  if {$parent eq "NULL" || $parent_loads + [llength $far_sides] - $emptied > 8} {
    set keep [expr {[llength [dict get $sides north]] >= [llength [dict get $sides south]] ? "north" : "south"}]
    set other [expr {$keep eq "north" ? "south" : "north"}]
    set x 0
    set y 0
    foreach iterm [dict get $sides $keep] {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set count [llength [dict get $sides $keep]]
    $driver setLocation [expr {$x / $count}] [expr {$y / $count}]
    $driver setPlacementStatus PLACED
    dict unset masters [$driver getName]
    puts "$eco_to: [$driver getName] moved to the centre of its $count registers $keep of it, no room above it"
    set iterms [dict get $sides $other]
    if {[llength $iterms]} {
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      insert_buffer -buffer_cell sg13g2_buf_4 \
        -load_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/CLK}] \
        -location [list [to_micron [expr {$x / [llength $iterms]}]] [to_micron [expr {$y / [llength $iterms]}]]] \
        -buffer_name ${eco_to}_clock_leaf_$leaf_count -net_name ${eco_to}_clock_leaf_net_$leaf_count
      set leaf_net [[lindex $iterms 0] getNet]
      $leaf_net setSigType CLOCK
      lappend leaf_nets [$leaf_net getName]
      puts "$eco_to: [llength $iterms] clock pins on $name ($other of its driver) moved to a buf_4 on $name"
      incr leaf_count
    }
    lappend leaf_nets $name
    if {$parent ne "NULL"} {
      lappend leaf_nets [$parent getName]
    }
    continue
  }
  foreach side $far_sides {
    set iterms [dict get $sides $side]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    insert_buffer -buffer_cell sg13g2_buf_4 \
      -load_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/CLK}] \
      -location [list [to_micron [expr {$x / [llength $iterms]}]] [to_micron [expr {$y / [llength $iterms]}]]] \
      -buffer_name ${eco_to}_clock_leaf_$leaf_count -net_name ${eco_to}_clock_leaf_net_$leaf_count
    # insert_buffer may add a number to the names, so the new leaf is found from its loads.
    set leaf_net [[lindex $iterms 0] getNet]
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $parent
    $leaf_net setSigType CLOCK
    lappend leaf_nets [$leaf_net getName]
    puts "$eco_to: [llength $iterms] clock pins on $name ($side of its driver) moved to [$leaf getName] on [$parent getName]"
    incr leaf_count
  }
  lappend leaf_nets $name [$parent getName]

  # A driver with no load left goes, with its net.
  if {$emptied} {
    puts "$eco_to: [$driver getName] removed, with no load left on $name"
    foreach iterm [$driver getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# A tree buffer's input over the limit sits at the far end of a long clock net, whose
# driver then goes up to a buf_16.
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] <= $clock_pin_slew_limit} {
      continue
    }
    foreach driver_term [$net getITerms] {
      set driver [$driver_term getInst]
      if {[$driver_term isOutputSignal] && [[$driver getMaster] getName] in {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
        puts "$eco_to: [get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns, [$driver getName] from [[$driver getMaster] getName] to sg13g2_buf_16"
        $net setDoNotTouch 0
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        lappend leaf_nets [$net getName] [[[$driver findITerm A] getNet] getName]
      }
    }
  }
}
foreach name [lsort -unique $leaf_nets] {
  dict unset ::recorded_clock_wires $name
}

# Clock nets are left to the tree stage.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# Fanout without antenna diodes
# The timer counts antenna diodes in fanout and sign-off does not. In the seventh pass
# repair_design split net7062, over the limit only by the route's diodes, behind a
# buf_2 that took its critical loads and 0.516 ns of setup. Such nets are held out of
# repair_design, and a net with more real loads than the limit is first split by
# slack. repair_long_nets still buffers a held net over the slew or capacitance limit.
set fanout_limit [design_limit set_max_fanout]
set held_nets {}
set split_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  lassign [net_loads $net] loads diodes ports
  set real [expr {[llength $loads] + $ports}]
  if {$real + [llength $diodes] <= $fanout_limit} {
    continue
  }
  if {$real > $fanout_limit} {
    split_fanout $net $loads [expr {max(0, $fanout_limit - 1 - $ports)}] \
      ${eco_to}_fanout_$split_nets ${eco_to}_fanout_net_$split_nets
    incr split_nets
  }
  if {[llength $diodes] > 0} {
    $net setDoNotTouch 1
    lappend held_nets $net
    puts "$eco_to: [$net getName] held out of repair_design,\
 [expr {min($real, $fanout_limit)}] loads and [llength $diodes] antenna diodes"
  }
}
puts "$eco_to: $split_nets nets split by slack, [llength $held_nets] nets held out of repair_design"

release_test_ports
repair_design -slew_margin 10 -cap_margin 10
foreach net $held_nets {
  $net setDoNotTouch 0
}
set slew_limit [design_limit set_max_transition]
set_max_transition [expr {$slew_limit * (1 - $slew_margin)}] [current_design]
repair_long_nets $eco_to
set_max_transition $slew_limit [current_design]
# Setup paths across the macro rows
# A net with its driver in channel N and loads in channel S, or the other way, has to
# go round the macro rows, through the street or the west region, and its wire runs
# to about twice the distance between its pins. Setup repair sizes cells only, and
# repair_design buffers by the Steiner tree, which runs straight over the macros. On
# the eleventh pass's global route one such net in the ratio unit took 0.33 pF up the
# street and set the worst setup path, at -0.869 ns. Every net on a path below the
# setup target whose way round is longer than 800 um therefore gets a buf_16 for its
# loads across the rows on its way round, through the street or the west region,
# whichever is shorter. The buffer keeps clear of the trunk's pins, whose via stacks
# need room: in the street it stands at the mouth of the driver's channel, and in the
# west region 60 um from the spine on the driver's side.
proc repair_row_crossings {prefix setup_target} {
  set srams [find_srams]
  set north_west [[dict get $srams "1 0"] getBBox]
  set north_east [[dict get $srams "1 1"] getBBox]
  set west [$north_west xMin]
  set east [$north_east xMax]
  set street_x [expr {([$north_west xMax] + [$north_east xMin]) / 2}]
  set west_x [expr {$west - [micron [expr {$::macro_halo + 10}]]}]
  set spine_y [expr {([[[dict get $srams "2 0"] getBBox] yMax] + [[[dict get $srams "1 2"] getBBox] yMin]) / 2}]
  set mouth_n [expr {[[[dict get $srams "1 2"] getBBox] yMax] + [micron [expr {$::macro_halo + 5}]]}]
  set mouth_s [expr {[[[dict get $srams "2 0"] getBBox] yMin] - [micron [expr {$::macro_halo + 5}]]}]
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
                      -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set net [sta::sta_to_db_net [get_nets -quiet -of_objects $pin]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        dict set nets [$net getName] $net
      }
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
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {$driver_x < $west || $driver_x > $east} {
      continue
    }
    set across {}
    set sum_x 0
    set far_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      if {$x >= $west && $x <= $east && ($y > $spine_y) != ($driver_y > $spine_y)} {
        lappend across $iterm
        incr sum_x $x
        set far_y [expr {max($far_y, abs($y - $driver_y))}]
      }
    }
    if {[llength $across] == 0} {
      continue
    }
    set load_x [expr {$sum_x / [llength $across]}]
    set by_street [expr {abs($driver_x - $street_x) + abs($load_x - $street_x)}]
    set by_west [expr {abs($driver_x - $west_x) + abs($load_x - $west_x)}]
    set north [expr {$driver_y > $spine_y}]
    if {$by_street <= $by_west} {
      set junction_x $street_x
      set junction_y [expr {$north ? $mouth_n : $mouth_s}]
    } else {
      set junction_x $west_x
      set junction_y [expr {$spine_y + ($north ? 1 : -1) * [micron 60]}]
    }
    set way [expr {min($by_street, $by_west) + $far_y}]
    if {$way <= [micron 800]} {
      continue
    }
    # insert_buffer stopped with SIGFPE in the legalizer (pointOffMacro) on such a net,
    # so the buffer is made in the database. The round's legalization puts it on a
    # site, and its supply pins are joined with the fill.
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${prefix}_across_$count]
    set feed [odb::dbNet_create $block ${prefix}_across_net_$count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed
    foreach iterm $across {
      $iterm disconnect
      $iterm connect $feed
    }
    $buffer setLocation $junction_x $junction_y
    $buffer setPlacementStatus PLACED
    puts [format "%s: %s, %d loads across the rows, %.0f um round, buffered at (%.1f, %.1f)" $prefix \
      $name [llength $across] [to_micron $way] [to_micron $junction_x] [to_micron $junction_y]]
    incr count
  }
  puts "$prefix: $count nets across the macro rows buffered"
  return $count
}

# On the routed database setup repair only sizes cells and swaps pins. Buffer removal
# would take out the hold delay cells of the earlier stages, and new buffers bring
# new wires and rebuffer chains. Sizing can make a hold path faster again, so hold is
# repaired in both modes after each setup repair.
set sizing_only {-skip_buffering -skip_buffer_removal -skip_gate_cloning}
proc repair_hold_both_modes {stage hold_margin setup_margin} {
  hold_test_ports
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_utilization $::repair_utilization
  release_test_ports
  read_shift_constraints
  report_stage ${stage}_shift_start
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_utilization $::repair_utilization
  unset_case_analysis [get_ports test_mode]
  read_sdc $::sdc_file
}

hold_test_ports
repair_row_crossings $eco_to $setup_target
repair_timing -setup -setup_margin $setup_margin {*}$sizing_only \
  -max_utilization $::repair_utilization
repair_hold_both_modes $eco_to $hold_margin $hold_setup_margin
repair_timing -setup -setup_margin $setup_target {*}$sizing_only \
  -max_utilization $::repair_utilization
repair_hold_both_modes ${eco_to}_second $hold_margin $hold_setup_margin
report_stage ${eco_to}_view

# Endpoints left by the repair
# repair_timing -hold gives up on a few endpoints (RSZ-0064) even where setup has
# nanoseconds to spare. Each such pin gets a delay cell of its own if its setup slack
# covers the setup target and the cell's delay at slow (about 0.71 ns with the derates).
set leftover {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
      -group_path_count 1000] {
    lappend leftover [get_full_name [$path_end pin]]
  }
}
set delay_cells 0
foreach name [lsort -unique $leftover] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin slack_max] < $setup_target + 0.75} {
    puts "$eco_to: hold endpoint $name left as it is"
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -buffer_name ${eco_to}_hold_$delay_cells -net_name ${eco_to}_hold_net_$delay_cells
  incr delay_cells
}
puts "$eco_to: $delay_cells delay cells at the leftover hold endpoints"

# Legalize new cells only
# Every cell that the repair left as it was is locked, so the legalizer moves only
# new and resized cells and the other routes stay valid.
set locked {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
save_stage ${eco_to}_placed

# Old wires of changed nets
# The resizer already drops the wires of the nets that it edits, so this usually finds
# none. It covers any changed net that is still routed.
set pins_after [net_pins]
set changed 0
set destroyed 0
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "$eco_to: $changed nets changed, $destroyed old wires destroyed"

global_route -end_incremental -congestion_report_file $reports/${eco_to}_congestion.rpt

# Detailed route, then antenna rounds
# Rerouted nets can break the antenna rule again. The routed clock nets with a
# non-default rule are held out of each route and the antenna repair, and keep their
# wires.
route_stage $eco_to 1
set antenna_nets [antenna_rounds $eco_to 1]

# Clock wires
# Every clock net with a non-default rule must have the wires recorded at the start
# of the round, and every clock net must have a wire that joins all of its pins at its
# rule's width. Changed leaf nets are listed.
compare_clock_wires $::recorded_clock_wires $reports/${eco_to}_clock_wires.rpt

# Fill and supplies
filler_placement $::plain_fill_cells
global_connect
check_placement -verbose

# Views
# The database and the DEF are written ahead of extraction, which drops the router's
# patches.
save_stage $eco_to
write_def $::out_dir/$eco_to.def
write_verilog -remove_cells $::plain_fill_cells $::out_dir/$eco_to.v

# Extracted timing
extract_corners $eco_to
read_sdc $::sdc_file
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow \
  -fields {slew capacitance fanout} > $reports/${eco_to}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner slow \
  > $reports/${eco_to}_hold_slow.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast \
  > $reports/${eco_to}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_to}_electrical.rpt
set_max_transition [expr {$slew_limit * (1 - $slew_margin)}] [current_design]
report_check_types -max_slew -violators > $reports/${eco_to}_slew_margin.rpt
set_max_transition $slew_limit [current_design]
set open_after [open_nets]
report_stage $eco_to "open nets [llength $open_after] $open_after" "router violations [route_violations $reports/${eco_to}_violations.rpt]" \
  "antenna nets $antenna_nets" \
  "cells added [expr {[cell_count] - $cells_before}]" \
  "nets changed $changed" \
  "run time [expr {[clock seconds] - $start}] s"

# Shift mode on the same parasitics
release_test_ports
read_shift_constraints
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast \
  > $reports/${eco_to}_shift_hold.rpt
report_stage ${eco_to}_shift

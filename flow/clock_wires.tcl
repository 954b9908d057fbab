# Clock wires kept through the detailed router of an ECO round

# The router reads the routed trunk back as if its double-width segments had the
# default width, so each jog of the trunk shows up as a spacing violation of the
# trunk net with itself. Its repair iterations then rip the trunk up and route it
# again at default width, on Metal3 or left open, dont_touch or not. So while the
# router runs, every routed clock net is a special net without pins whose special
# wires are its own shapes, and afterwards it gets its pins, guides and wire back.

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

# Shapes of every routed clock net, for the check at the end of the round
proc record_clock_wires {} {
  set recorded [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set recorded [$net getName] [clock_wire_shapes $net]
    }
  }
  return $recorded
}

# Hold
# A clock net without a wire, or whose wire does not reach every pin, is left to the
# router with the changed nets. The pins come off the held net because the router
# crashes in its pin access on a special net's instance pins, and its guides are set
# aside because the router stops on a special net's guides (DRT-0218).
set ::held_clock_wires [dict create]
set ::routed_clock_nets {}
proc hold_clock_wires {{free {}}} {
  set block [ord::get_db_block]
  set open [open_clock_nets]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL" || [$net getName] in $open || [$net getName] in $free} {
      lappend ::routed_clock_nets [$net getName]
      continue
    }
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [clock_wire_shapes $net] {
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
  set ::routed_clock_nets [lsort -unique $::routed_clock_nets]
  puts "clock wires: [dict size $::held_clock_wires] clock nets held,\
 [llength $open] open ones left to the router"
}

# Release
# The stage stops if the router gave a held net a wire of its own or connected
# anything to it.
proc release_clock_wires {} {
  set block [ord::get_db_block]
  set rewired {}
  dict for {name held} $::held_clock_wires {
    lassign $held wire guides iterms untouchable
    set net [$block findNet $name]
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL" || [llength [$net getITerms]] > 0} {
      lappend rewired $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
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
  }
  puts "clock wires: [dict size $::held_clock_wires] clock nets released"
  set ::held_clock_wires [dict create]
  if {[llength $rewired] > 0} {
    error "clock wires: the router wired [llength $rewired] held nets: [lrange $rewired 0 9]"
  }
}

# Check at the end of the round
# Every clock net that was never left to the router must have the shapes recorded at
# the start of the round, and every clock net must join all of its pins.
proc check_clock_wires {recorded} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name shapes} $recorded {
    if {$name in $::routed_clock_nets} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [clock_wire_shapes $net] ne $shapes} {
      lappend moved $name
    }
  }
  set open [open_clock_nets]
  puts "clock wires: [expr {[dict size $recorded] - [llength $moved]}] of [dict size $recorded] clock nets\
 as routed before the round, [llength $::routed_clock_nets] routed in it, [llength $moved] moved, [llength $open] open"
  if {[llength $moved] > 0 || [llength $open] > 0} {
    error "clock wires: moved [lrange $moved 0 9], open [lrange $open 0 9]"
  }
}

# Clock nets named in the router's report of remaining violations
proc clock_nets_in_violations {report} {
  set block [ord::get_db_block]
  set found {}
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend found $name
      }
    }
  }
  close $in
  return [lsort -unique $found]
}

# Detailed route with the clock wires held
# A held wire cannot move, so the router can leave a short against it (a leaf clock
# net and a signal net on Metal2 in a trial round). The clock nets named in its
# remaining violations then get new guides from the global router and are left free
# while the router runs once more. Guides set back on a released net did not satisfy
# the router (DRT-0218), so a freed net never keeps them.
proc route_with_clock_wires {report} {
  if {![route_held $report {}]} {
    return
  }
  set free [clock_nets_in_violations $report]
  if {[llength $free] > 0} {
    puts "clock wires: violations on [llength $free] clock nets, routed again with them free: $free"
    renew_guides $free
    route_held $report $free
  }
}

# If the router stops with the clock wires held, the round routes with every clock net
# free, as before the hold existed, and routes any open clock net again. Every clock
# net then counts as routed in the round.
proc route_held {report free} {
  hold_clock_wires $free
  if {![catch {detailed_route -or_seed $::route_seed -output_drc $report -verbose 1} message]} {
    release_clock_wires
    return 1
  }
  release_clock_wires
  puts "clock wires: the router stopped with the clock wires held ($message), routing with them free"
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend ::routed_clock_nets [$net getName]
    }
  }
  detailed_route -or_seed $::route_seed -output_drc $report -verbose 1
  route_open_clock_nets $report
  return 0
}

# New guides for nets whose wires are dropped
# Reconnecting a pin marks the net for the incremental global route.
proc renew_guides {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
}

# Open clock nets routed again with new guides, up to three times
proc route_open_clock_nets {report} {
  for {set round 1} {$round <= 3} {incr round} {
    set open [open_clock_nets]
    puts "clock wires: open clock nets, round $round: [llength $open] $open"
    if {[llength $open] == 0} {
      return
    }
    renew_guides $open
    detailed_route -or_seed $::route_seed -output_drc $report -verbose 1
  }
}

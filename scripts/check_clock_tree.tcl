# Clock tree slew, skew, insertion delay and trunk routing, once the tree is built
# Run: CLOCK_DB=build/rainy_avg/cts.odb openroad -no_init -exit scripts/check_clock_tree.tcl
# A routed database is timed on sign-off's CORNER.spef files in CLOCK_SPEF_DIR, a placed
# one on placement estimates.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting CLOCK_DB build/rainy_avg/final.odb]
set spef_dir [setting CLOCK_SPEF_DIR build/signoff/rainy_avg/parasitics]
set platform [setting PLATFORM_DIR build/platform/ihp-sg13g2]
set modes [setting CLOCK_MODES \
  "func=constraints/rainy_avg_func.sdc shift=constraints/rainy_avg_shift.sdc"]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corners [dict create \
  slow_1p08V_125C [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  fast_1p32V_m40C [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]

# Limits of the specification
set max_slew 0.35
set max_skew 0.6
set max_insertion 2.7
set clocks {clk apb_pclk}
set root_gates {u_cg_ratio u_cg_lane_n u_cg_lane_s u_cg_out}
set trunk_layers {Metal4 Metal5}
set trunk_width_factor 2.0
# Wires of a trunk net off Metal4 and Metal5 are allowed only as the via stack and
# landing metal at one of its pins, so each such piece must lie wholly within this
# distance of one pin shape. The stack's cuts sit over the pin, and a landing that
# encloses its 0.19 um cut and meets the kit's minimum area (0.144 um2, 0.72 um at
# 0.20 um) reaches at most 0.575 um from the cut's centre.
set pin_access_um 0.6

set failures 0
proc result {status name detail} {
  puts [format "%-4s %-24s %s" $status $name [string map {\\ {}} $detail]]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

proc finish {} {
  exit [expr {min($::failures, 100)}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

proc is_gate {master} {
  return [regexp {^sg13g2_s?lgcp_} $master]
}

# Tree of a clock port, through buffers, inverters and clock gates
proc trace_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set tree [dict create nets {} pins {} registers {} macros {} gates {} buffers {} others {}]
  set nets [list [$bterm getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    dict lappend tree nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        dict lappend tree pins $name
      } elseif {[[$inst getMaster] isBlock]} {
        dict lappend tree pins $name
        dict lappend tree macros $name
      } elseif {[regexp {^sg13g2_antennanp} $master]} {
        continue
      } elseif {[is_buffer $master]} {
        dict lappend tree pins $name
        dict lappend tree buffers $inst
        if {[set next [output_net $inst]] ne "NULL"} {
          lappend nets $next
        }
      } elseif {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend tree pins $name
        dict lappend tree gates $inst
        if {[set next [output_net $inst]] ne "NULL"} {
          lappend nets $next
        }
      } elseif {[get_property [get_pins $name] is_register_clock]} {
        dict lappend tree pins $name
        dict lappend tree registers $name
      } else {
        dict lappend tree others "$name ($master)"
      }
    }
  }
  return $tree
}

proc load_libraries {corner} {
  foreach lib [dict get $::corners $corner] {
    read_liberty $::platform/lib/$lib
  }
}

proc some {items {count 3}} {
  set shown [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append shown " and [expr {[llength $items] - $count}] more"
  }
  return $shown
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Timing of one mode at one corner, in a session of its own
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
  set corner $::env(CLOCK_CORNER)
  set where "$mode $corner"
  suppress_message STA 1212
  load_libraries $corner
  read_db $database
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
    result FAIL "sdc $where" "$::env(CLOCK_SDC) not read: $message"
    puts "timing $where done"
    finish
  }
  # Skew and insertion delay are the tree's own figures at the corner, so the SDC's
  # on-chip variation and end-of-life derates are taken out again. Slew is not derated.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # Parasitics
  if {[is_routed]} {
    set spef $spef_dir/$corner.spef
    if {![file exists $spef]} {
      result FAIL "parasitics $where" "routed database, but no $spef"
      puts "timing $where done"
      finish
    }
    # A flat layout's SPEF may divide names with | because its names hold slashes.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set source "extracted, $spef"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set source "estimated from placement"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [string map {\\ {}} [sta::redirect_string_end]]
  set missing {}
  set tree_nets 0
  foreach clock $clocks {
    set trees($clock) [trace_tree $clock]
    foreach net [dict get $trees($clock) nets] {
      incr tree_nets
      set driver [driver_of $net]
      set name [expr {$driver eq "NULL" ? [[lindex [$net getBTerms] 0] getName] \
        : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
      if {[lsearch -exact $unannotated [string map {\\ {}} $name]] >= 0} {
        lappend missing [$net getName]
      }
    }
  }
  result [expr {[llength $missing] ? "FAIL" : "PASS"}] "parasitics $where" \
    [expr {[llength $missing] ? "[llength $missing] of $tree_nets tree nets have none: [some $missing]" \
      : "all $tree_nets tree nets, $source"}]

  foreach clock $clocks {
    set tree $trees($clock)

    # Slew at every pin of the tree, the port included
    set worst 0.0
    set worst_pin ""
    set over {}
    set pins [concat [list $clock] [dict get $tree pins]]
    foreach name $pins {
      set pin [expr {$name eq $clock ? [get_ports $clock] : [get_pins $name]}]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        lappend over "$name (no slew)"
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $max_slew} {
        lappend over [format "%s %.3f" $name $slew]
      }
    }
    result [expr {[llength $over] ? "FAIL" : "PASS"}] "slew $where $clock" \
      [format "worst %.3f ns at %s over %d pins, limit %.2f%s" $worst $worst_pin [llength $pins] \
        $max_slew [expr {[llength $over] ? "; [llength $over] over: [some $over]" : ""}]]

    # Latest arrival of the rising edge at registers and macro clock pins
    set sinks [concat [dict get $tree registers] [dict get $tree macros]]
    set early 1e9
    set late -1e9
    set first ""
    set last ""
    set unclocked {}
    foreach name $sinks {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
      }
      if {$arrival < $early} {
        set early $arrival
        set first $name
      }
      if {$arrival > $late} {
        set late $arrival
        set last $name
      }
    }
    set counted [expr {[llength $sinks] - [llength $unclocked]}]
    set summary "[llength [dict get $tree registers]] registers and [llength [dict get $tree macros]] macro pins"
    if {$counted == 0} {
      result FAIL "skew $where $clock" "no clocked sink among $summary"
      result FAIL "insertion $where $clock" "no clocked sink among $summary"
      continue
    }
    set skew [expr {$late - $early}]
    set skew_ok [expr {$skew <= $max_skew && [llength $unclocked] == 0}]
    result [expr {$skew_ok ? "PASS" : "FAIL"}] "skew $where $clock" \
      [format "%.3f ns over %s, earliest %s, latest %s, limit %.2f%s" $skew $summary $first $last $max_skew \
        [expr {[llength $unclocked] ? "; no clock arrival at [llength $unclocked]: [some $unclocked]" : ""}]]
    result [expr {$late <= $max_insertion && [llength $unclocked] == 0 ? "PASS" : "FAIL"}] "insertion $where $clock" \
      [format "%.3f ns from the port to %s, limit %.2f" $late $last $max_insertion]
    set latest_pin($clock) $last

    # SRAM clocks against their capture registers
    # A macro's A_CLK must not arrive after any of the registers that capture its DOUT.
    if {[llength [dict get $tree macros]] == 0} {
      continue
    }
    set late_macros {}
    set least 1e9
    set least_macro ""
    foreach name [dict get $tree macros] {
      set bank [regsub {u_sram/A_CLK$} [string map {\\ {}} $name] ""]
      set macro_arrival [get_property [get_pins $name] arrival_max_rise]
      set earliest 1e9
      set captures 0
      foreach register [dict get $tree registers] {
        if {[string match "${bank}capture_word*" [string map {\\ {}} $register]]} {
          set earliest [expr {min($earliest, [get_property [get_pins $register] arrival_max_rise])}]
          incr captures
        }
      }
      if {$captures == 0} {
        lappend late_macros "$name (no capture registers found)"
        continue
      }
      set margin [expr {$earliest - $macro_arrival}]
      if {$margin < $least} {
        set least $margin
        set least_macro "$name ($captures capture registers)"
      }
      if {$margin < 0} {
        lappend late_macros [format "%s %.3f ns after the earliest of %d" $name [expr {-$margin}] $captures]
      }
    }
    result [expr {[llength $late_macros] ? "FAIL" : "PASS"}] "sram_clock $where $clock" \
      [format "least lead of A_CLK over its capture registers %.3f ns at %s%s" $least $least_macro \
        [expr {[llength $late_macros] ? "; [llength $late_macros] late: [some $late_macros]" : ""}]]
  }

  # Stages to the latest sink
  # Arrival at the output of every cell on the way, for the plan's latency table.
  foreach clock $clocks {
    set stages {}
    set iterm [[ord::get_db_block] findITerm $latest_pin($clock)]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set name "[$inst getName]/[[$driver getMTerm] getName]"
      set stages [linsert $stages 0 [format "%s (%s) %.3f" [string map {\\ {}} $name] \
        [string range [[$inst getMaster] getName] 7 end] [get_property [get_pins $name] arrival_max_rise]]]
      set iterm [$inst findITerm [expr {[is_gate [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    }
    puts "NOTE path $where $clock [join $stages {, }]"
  }

  # Insertion delay with the derates, for the chip's own timing
  # The SDC is read again, so the late derates apply as they do at sign-off.
  read_sdc $::env(CLOCK_SDC)
  foreach clock $clocks {
    set late -1e9
    set last ""
    foreach name [concat [dict get $trees($clock) registers] [dict get $trees($clock) macros]] {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $late} {
        set late $arrival
        set last $name
      }
    }
    if {$last eq ""} {
      result FAIL "insertion_derated $where $clock" "no clocked sink"
    } else {
      result NOTE "insertion_derated $where $clock" \
        [format "%.3f ns from the port to %s, with the SDC's derates" $late [string map {\\ {}} $last]]
    }
  }
  puts "timing $where done"
  finish
}

# Database
if {![file exists $database]} {
  result FAIL database "no $database (set CLOCK_DB)"
  finish
}
suppress_message STA 1212
load_libraries slow_1p08V_125C
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set routed [is_routed]

# Tree structure and routes
foreach clock $clocks {
  set tree [trace_tree $clock]
  if {$tree eq {}} {
    result FAIL "tree $clock" "no port $clock"
    continue
  }
  set others [dict get $tree others]
  set sinks [expr {[llength [dict get $tree registers]] + [llength [dict get $tree macros]]}]
  result [expr {[llength $others] == 0 && $sinks > 0 ? "PASS" : "FAIL"}] "tree $clock" \
    "[llength [dict get $tree nets]] nets, [llength [dict get $tree buffers]] buffers and inverters,\
 [llength [dict get $tree gates]] clock gates, [llength [dict get $tree registers]] register and\
 [llength [dict get $tree macros]] macro clock pins[expr {[llength $others] ? "; other loads: [some $others]" : ""}]"
  if {$routed} {
    set unrouted {}
    foreach net [dict get $tree nets] {
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    result [expr {[llength $unrouted] ? "FAIL" : "PASS"}] "routes $clock" \
      [expr {[llength $unrouted] ? "[llength $unrouted] tree nets without wires: [some $unrouted]" \
        : "every tree net has wires"}]
  }
  set trees($clock) $tree
}
if {!$routed} {
  result NOTE routes "nothing in $database is routed, so the tree is timed on placement estimates"
}

# Trunk nets
# The trunk runs from clk to the root gates and on to the buffer that each gate drives.
# The always-on branch begins at the loads of these nets that reach no root gate, so
# the nets up to its first level are already among them.
set trunk {}
set trunk_problems {}
if {[info exists trees(clk)]} {
  foreach gate $root_gates {
    set found {}
    foreach inst [dict get $trees(clk) gates] {
      if {[regexp "^${gate}(\[./\]|$)" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      lappend trunk_problems "[llength $found] root gates named $gate on the clk tree"
      continue
    }
    set inst [lindex $found 0]
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
      if {$net ni $trunk} {
        lappend trunk $net
      }
      if {[llength [$net getBTerms]]} {
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
        lappend trunk_problems "the path from $gate to clk passes [expr {$driver eq "NULL" ? "an undriven net" : [[[$driver getInst] getMaster] getName]}]"
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set gated [output_net $inst]
    if {$gated eq "NULL"} {
      lappend trunk_problems "$gate drives nothing"
    } elseif {$gated ni $trunk} {
      lappend trunk $gated
    }
  }
}

# Pin shapes of a net in the block's coordinates, ports as their boxes
proc pin_shapes {net} {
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
          default {error "pin_shapes: [$inst getName] has orientation $orient"}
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

# Distance by which a shape reaches beyond the nearest pin shape that holds it
proc pin_reach {shape pins} {
  set reach 1e12
  foreach pin $pins {
    lassign $pin x1 y1 x2 y2
    set beyond [expr {max(0, $x1 - [$shape xMin], [$shape xMax] - $x2, $y1 - [$shape yMin], [$shape yMax] - $y2)}]
    set reach [expr {min($reach, $beyond)}]
  }
  return $reach
}

proc minimum_width {layer} {
  return [expr {$::trunk_width_factor * [[$::tech findLayer $layer] getWidth]}]
}

# Routed trunk: every segment on Metal4 or Metal5 at double width, or at a pin
proc wire_problems {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list "[$net getName] has no wires"]
  }
  set pins [pin_shapes $net]
  set limit [expr {round($::pin_access_um * $::dbu)}]
  set problems {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      if {$layer in $::trunk_layers && $width >= [minimum_width $layer]} {
        continue
      }
      set reach [pin_reach $shape $pins]
      if {$reach <= $limit} {
        continue
      }
      lappend problems [format "%s has %.2f um of %s at %.2f um wide from (%.2f, %.2f), %.2f um beyond its nearest pin" \
        [$net getName] [expr {double(max([$shape getDX], [$shape getDY])) / $::dbu}] $layer \
        [expr {double($width) / $::dbu}] [expr {double([$shape xMin]) / $::dbu}] \
        [expr {double([$shape yMin]) / $::dbu}] [expr {double($reach) / $::dbu}]]
    }
  }
  return $problems
}

# Trunk before routing: a non-default rule at double width on Metal4 and Metal5
proc rule_problems {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return [list "[$net getName] has no non-default rule"]
  }
  set problems {}
  foreach layer $::trunk_layers {
    set layer_rule [$rule getLayerRule [$::tech findLayer $layer]]
    if {$layer_rule eq "NULL"} {
      lappend problems "[$net getName]: rule [$rule getName] has nothing for $layer"
    } elseif {[$layer_rule getWidth] < [minimum_width $layer]} {
      lappend problems [format "%s: rule %s gives %s %.2f um" [$net getName] [$rule getName] $layer \
        [expr {double([$layer_rule getWidth]) / $::dbu}]]
    }
  }
  return $problems
}

foreach net $trunk {
  lappend trunk_problems {*}[expr {$routed ? [wire_problems $net] : [rule_problems $net]}]
}
set widths {}
foreach layer $trunk_layers {
  lappend widths [format "%s %.2f um" $layer [expr {[minimum_width $layer] / $dbu}]]
}
set trunk_names {}
foreach net $trunk {
  lappend trunk_names [$net getName]
}
set judged [expr {$routed ? "wires only on [join $trunk_layers { and }] more than $pin_access_um um from a pin shape, widths at least [join $widths { and }]" \
  : "non-default rule widths at least [join $widths { and }]"}]
result [expr {[llength $trunk_problems] || [llength $trunk] == 0 ? "FAIL" : "PASS"}] trunk \
  "[llength $trunk] nets ([some $trunk_names 6]), $judged[expr {[llength $trunk_problems] ? "; [llength $trunk_problems] problems: [some $trunk_problems 4]" : ""}]"
foreach problem [lrange $trunk_problems 4 end] {
  result NOTE trunk $problem
}
if {!$routed} {
  result NOTE trunk_layers "the trunk's layers are judged on its wires, once routed"
}

# Modes and corners
file mkdir build/checks
foreach pair $modes {
  lassign [split $pair =] mode sdc
  foreach corner [dict keys $corners] {
    set ::env(CLOCK_MODE) $mode
    set ::env(CLOCK_SDC) $sdc
    set ::env(CLOCK_CORNER) $corner
    set log build/checks/clock_tree_${mode}_$corner.log
    catch {exec openroad -no_init -no_splash -exit $script > $log 2>@1}
    set file [open $log]
    set lines [split [read $file] "\n"]
    close $file
    set ended 0
    foreach line $lines {
      if {[regexp {^(PASS|FAIL|NOTE) } $line]} {
        puts $line
        incr failures [string match FAIL* $line]
      }
      set ended [expr {$ended || [string match "timing $mode $corner done" $line]}]
    }
    if {!$ended} {
      result FAIL "timing $mode $corner" "the session ended early, see $log"
    }
  }
}

puts "check_clock_tree: $failures failed"
finish

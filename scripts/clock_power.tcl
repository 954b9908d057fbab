# Power of the clk clock network at typical, by tree level
# Run: make clock-power (inputs in mk/checks.mk)

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting CLOCK_POWER_DB build/signoff/rainy_avg/layout/final.odb]
set spef [setting CLOCK_POWER_SPEF build/signoff/rainy_avg/parasitics/typ_1p20V_25C.spef]
set activity [setting CLOCK_POWER_ACTIVITY build/signoff/rainy_avg/activity/activity.tcl]
set ports_sdc [setting CLOCK_POWER_PORTS build/signoff/rainy_avg/power/ports.sdc]
set libraries [setting CLOCK_POWER_LIBS [list \
  [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  build/signoff/rainy_avg/power/macro0.lib]]
set platform [setting CLOCK_POWER_PLATFORM build/platform/ihp-sg13g2]
set instances_file [setting CLOCK_POWER_INSTANCES ""]
set out_dir [setting CLOCK_POWER_OUT build/rainy_avg/reports/clock_power]
set_thread_count [setting CLOCK_POWER_THREADS 1]

set clocks {clk 8.695 apb_pclk 20.0}
set supply 1.20
set floor_frequency 115e6
set leaf_fanout 8
set instances_tolerance 0.01
# The flow puts a repeater halfway to a first-level load beyond 300 um, so a repeater
# lies about 150 um or more from its load, and a group buffer a few cells from its own.
set repeater_distance_um 100.0

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL clock_power: $message"
}
proc stop {} {
  puts "clock_power: [llength $::failures] failures"
  exit 1
}

# Inputs
foreach file [concat [list $database] $libraries] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
foreach {name file} [list parasitics $spef activity $activity ports $ports_sdc instances $instances_file] {
  if {$file ne "" && ![file exists $file]} {
    fail "no $name file $file"
  }
}
if {$spef eq "" && ![file exists $platform/setRC.tcl]} {
  fail "no SPEF given and no $platform/setRC.tcl for placement estimates"
}
if {[llength $failures]} {
  stop
}

# Design
suppress_message STA 1212
foreach lib $libraries {
  read_liberty $lib
}
read_db $database
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Parasitics
# The platform's setRC.tcl holds nominal figures. The flow scales them for its slow
# and fast corners and takes via resistance from the LEF, but typical takes them as
# they are, and via resistance moves only slews.
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted, $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement with $platform/setRC.tcl unscaled"
}

# Loads and activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {$ports_sdc ne ""} {
  source $ports_sdc
}
if {$activity ne ""} {
  namespace eval ::so {}
  source $activity
}

# Tree walk
# From the port through buffers, inverters and clock gates. Every load pin of a tree
# net must be one of those, a register or macro clock pin, or an antenna diode.
proc output_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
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

proc walk_tree {port} {
  global facts net_of net_facts sink_pins tree_of
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on port $port"
    return {}
  }
  set port_net [get_nets [[$bterm getNet] getName]]
  set nets [list [list $port_net port]]
  set names {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net driver
    set net_name [get_full_name $net]
    lappend names $net_name
    set net_of($net_name) $net
    set loads {}
    set sinks {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [$pin instance]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set db_master [[sta::sta_to_db_inst $cell] getMaster]
      set pin_name [get_property $pin lib_pin_name]
      if {[$db_master getType] eq "CORE_ANTENNACELL"} {
        lappend sink_pins($port,diode) $pin
        lappend sinks diode
      } elseif {[$db_master isBlock]} {
        lappend sink_pins($port,macro) $pin
        lappend sinks macro
      } elseif {[get_property $pin is_register_clock]} {
        lappend sink_pins($port,register) $pin
        lappend sinks register
      } elseif {[is_buffer $master] || ([is_gate $master] && $pin_name eq "CLK")} {
        if {[info exists tree_of($name)]} {
          fail "$name is reached twice, from the $tree_of($name) tree and again on $net_name"
          continue
        }
        set tree_of($name) $port
        set kind [expr {[is_buffer $master] ? "buffer" : "gate"}]
        set gated [expr {$driver ne "port" && ([dict get $facts($driver) kind] eq "gate" \
          || [dict get $facts($driver) gated])}]
        set output [output_pin $cell]
        set facts($name) [dict create cell $cell master $master kind $kind input $net_name \
          parent $driver gated $gated output_pin $output]
        lappend loads $name
        if {$output ne "NULL" && [$output net] ne "NULL"} {
          lappend nets [list [$output net] $name]
        }
      } else {
        fail "$port tree: load [get_full_name $pin] ($master) is no buffer, gate or sink"
      }
    }
    set net_facts($net_name) [dict create driver $driver loads $loads sinks $sinks]
    if {$driver ne "port"} {
      dict set facts($driver) output $net_name
    }
  }
  return $names
}

proc fact {name key} {
  return [dict get $::facts($name) $key]
}

array set sink_pins {}
set tree_nets(clk) [walk_tree clk]
set tree_nets(apb_pclk) [walk_tree apb_pclk]
if {[llength $failures]} {
  stop
}
set port_net [lindex $tree_nets(clk) 0]
set cells {}
foreach name [array names facts] {
  if {![dict exists $facts($name) output]} {
    dict set facts($name) output ""
  }
  if {[[dict get $facts($name) cell] liberty_cell] eq "NULL"} {
    fail "no Liberty cell for $name ([dict get $facts($name) master])"
  }
  if {$tree_of($name) eq "clk"} {
    lappend cells $name
  }
}
if {[llength $failures]} {
  stop
}

# Activity on the tree nets
# Sign-off defines no clock for power, and neither does this script while the activity
# file covers the tree. Otherwise the clocks give their own activity to the pins that
# the file misses. They are propagated, since an ideal clock would zero the tree's
# slews, and above the first gate they also replace the file's figures, which differ
# from the clock's by a few parts in a million.
proc activity_origins {} {
  set origins {}
  foreach clock {clk apb_pclk} {
    foreach net $::tree_nets($clock) {
      foreach pin [get_pins -of_objects $::net_of($net)] {
        dict incr origins [lindex [get_property $pin activity] 2]
      }
    }
  }
  return $origins
}
set origins [activity_origins]
set tree_pins [tcl::mathop::+ {*}[dict values $origins]]
set without_user [expr {$tree_pins - ([dict exists $origins user] ? [dict get $origins user] : 0)}]
set gates_enabled 0
if {$without_user} {
  foreach {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
    set_propagated_clock [get_clocks $clock]
  }
  # Below a gate the timer would derive the activity from the gate's enable, which
  # has only the default input activity when it is not annotated either. A gate
  # output without user activity is set to its clock's instead, as if always enabled,
  # and the buffers below carry that on.
  foreach name [array names facts] {
    if {[dict get $facts($name) kind] ne "gate"} {
      continue
    }
    set output [dict get $facts($name) output_pin]
    if {$output ne "NULL" && [lindex [get_property $output activity] 2] ne "user"} {
      set period [dict get $clocks $tree_of($name)]
      sta::set_power_pin_activity $output [expr {2.0 / ($period * 1e-9)}] 0.5
      incr gates_enabled
    }
  }
  set unset [dict remove [activity_origins] user clock propagated]
  if {[dict size $unset]} {
    fail "clock-network pins with neither user, clock nor propagated activity: $unset"
  }
}

# Parasitics of the tree nets
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] \n] {
    dict set unannotated [string trim $line] 1
  }
  set missing {}
  foreach clock {clk apb_pclk} {
    foreach net $tree_nets($clock) {
      set driver [dict get $net_facts($net) driver]
      if {$driver ne "port" && [dict exists $unannotated [get_full_name [fact $driver output_pin]]]} {
        lappend missing $net
      }
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] clock tree nets have no parasitics in $spef: [lrange $missing 0 4]"
  }
}

# Level rules, clk tree
# The loads of a cell are the buffers, gates and register or macro clock pins on its
# output net, and antenna diodes do not count. Every rule is tested on every cell, and
# each cell must meet exactly one.
#   root gate        clock gate with no gate above, on a net with the port net's
#                    non-default rule, which the flow gives every net from the port
#                    through the root gates to the first buffer level
#   trunk            buffer between the port and a root gate's clock pin
#   always-on        other buffer on a trunk net
#   first buffer     buffer driven by a root gate
#   repeater         buffer on a first-level net (the output of a first or always-on
#                    buffer) whose one load is a buffer over repeater_distance_um away
#   group buffer     other buffer on a first-level net, or a buffer behind a repeater
#   balance stage    buffer further down whose one load is a buffer or a gate
#   tree level       buffer further down with more loads, none of them a sink pin
#   leaf driver      buffer or inverter below the first level with a register or
#                    macro clock pin among its loads
#   dummy load       buffer or inverter whose output drives nothing
#   fine-grain gate  any other clock gate
set trunk_rule [[sta::sta_to_db_net $net_of($port_net)] getNonDefaultRule]
if {$trunk_rule eq "NULL"} {
  fail "the clk port net has no non-default rule, so the root gates can't be found"
  stop
}
proc rule_of {net} {
  return [[sta::sta_to_db_net $::net_of($net)] getNonDefaultRule]
}
proc load_count {name} {
  set net [dict get $::facts($name) output]
  if {$net eq ""} {
    return 0
  }
  return [expr {[llength [dict get $::net_facts($net) loads]] \
    + [llength [lsearch -all -inline -not [dict get $::net_facts($net) sinks] diode]]}]
}
proc has_sink {name} {
  set net [dict get $::facts($name) output]
  if {$net eq ""} {
    return 0
  }
  set sinks [dict get $::net_facts($net) sinks]
  return [expr {"register" in $sinks || "macro" in $sinks}]
}
proc single_load {name} {
  set net [dict get $::facts($name) output]
  if {[load_count $name] != 1 || [llength [dict get $::net_facts($net) loads]] != 1} {
    return ""
  }
  return [lindex [dict get $::net_facts($net) loads] 0]
}
proc distance_um {first second} {
  set a [[sta::sta_to_db_inst [dict get $::facts($first) cell]] getBBox]
  set b [[sta::sta_to_db_inst [dict get $::facts($second) cell]] getBBox]
  return [expr {(abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) \
    + abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax]))) / 2.0 / $::dbu}]
}

set root_gates {}
foreach name $cells {
  if {[fact $name kind] eq "gate" && ![fact $name gated] && [rule_of [fact $name input]] eq $trunk_rule} {
    lappend root_gates $name
  }
}
if {[llength $root_gates] == 0} {
  fail "no clock gate on the clk trunk rule"
  stop
}
set trunk {}
foreach gate $root_gates {
  set parent [fact $gate parent]
  while {$parent ne "port"} {
    if {$parent ni $trunk} {
      lappend trunk $parent
    }
    set parent [fact $parent parent]
  }
}
set trunk_nets [list $port_net]
foreach name $trunk {
  lappend trunk_nets [fact $name output]
}

# First level
set first_level_nets {}
foreach name $cells {
  if {[fact $name kind] eq "buffer" && [load_count $name] > 0 && $name ni $trunk \
      && ([fact $name input] in $trunk_nets || [fact $name parent] in $root_gates)} {
    lappend first_level_nets [fact $name output]
  }
}
proc is_repeater {name} {
  set load [single_load $name]
  return [expr {[fact $name kind] eq "buffer" && [fact $name input] in $::first_level_nets \
    && $load ne "" && [fact $load kind] eq "buffer" && [distance_um $name $load] > $::repeater_distance_um}]
}
set repeaters [lmap name $cells {expr {[is_repeater $name] ? $name : [continue]}}]

# Classes
set row_of_rule {trunk trunk always_on always_on root_gate root first_buffer root repeater repeater
  group group balance balance level level leaf leaf dummy dummy fine_gate fine}
foreach name $cells {
  set buffer [expr {[fact $name kind] eq "buffer"}]
  set drives [expr {[load_count $name] > 0}]
  set sink [has_sink $name]
  set input [fact $name input]
  set parent [fact $name parent]
  set lower [expr {$buffer && $drives && $name ni $trunk && $input ni $trunk_nets && $parent ni $root_gates}]
  set on_first [expr {$input in $first_level_nets}]
  set behind [expr {$parent in $repeaters}]
  set chain [expr {[single_load $name] ne ""}]
  set met {}
  foreach {rule test} [list \
    trunk [expr {$buffer && $drives && $name in $trunk}] \
    always_on [expr {$buffer && $drives && $name ni $trunk && $input in $trunk_nets}] \
    root_gate [expr {$name in $root_gates}] \
    first_buffer [expr {$buffer && $drives && $parent in $root_gates}] \
    repeater [expr {$lower && $on_first && [is_repeater $name]}] \
    group [expr {$lower && !$sink && (($on_first && ![is_repeater $name]) || $behind)}] \
    balance [expr {$lower && !$sink && !$on_first && !$behind && $chain}] \
    level [expr {$lower && !$sink && !$on_first && !$behind && !$chain}] \
    leaf [expr {$lower && $sink}] \
    dummy [expr {$buffer && !$drives}] \
    fine_gate [expr {!$buffer && $name ni $root_gates}]] {
    if {$test} {
      lappend met $rule
    }
  }
  if {[llength $met] == 0} {
    fail "$name ([fact $name master]) meets no level rule"
  } elseif {[llength $met] > 1} {
    fail "$name ([fact $name master]) meets several level rules: $met"
  } else {
    set row_of($name) [dict get $row_of_rule [lindex $met 0]]
  }
}
foreach name [array names facts] {
  if {$tree_of($name) eq "apb_pclk"} {
    set row_of($name) apb
  }
}
foreach clock {clk apb_pclk} {
  foreach pin [expr {[info exists sink_pins($clock,diode)] ? $sink_pins($clock,diode) : {}}] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    if {[info exists row_of($name)]} {
      fail "$name is counted twice"
      continue
    }
    set facts($name) [dict create cell $cell master [get_property $cell ref_name] output ""]
    set row_of($name) [expr {$clock eq "clk" ? "diode" : "apb"}]
  }
}
if {[llength $failures]} {
  stop
}

# Power by cell and net
foreach name [array names row_of] {
  set cell [dict get $facts($name) cell]
  set power($name) [sta::instance_power $cell $scene]
  set net [dict get $facts($name) output]
  if {$net ne ""} {
    set total [$net_of($net) capacitance $scene max]
    set pins [$net_of($net) pin_capacitance $scene max]
    set caps($net) [list $total $pins [expr {$total - $pins}]]
  }
}

# Rows
set labels {
  trunk "trunk and root buffer"
  always_on "always-on branch buffers"
  root "root gates and first buffers"
  repeater "first-level repeaters"
  group "register and gate-group buffers"
  balance "balance stages"
  level "tree levels"
  leaf "leaf drivers"
  dummy "dummy loads"
  fine "fine-grain gates"
  diode "antenna diodes"
  apb "apb_pclk tree"
}
foreach row [dict keys $labels] {
  set sum($row) {0 0.0 0.0 0.0 0.0 0.0 0.0}
  set sizes($row) {}
}
foreach name [array names row_of] {
  set row $row_of($name)
  lassign $power($name) internal switching leakage total
  lassign {0.0 0.0} pins wire
  set net [dict get $facts($name) output]
  if {$net ne ""} {
    lassign [lrange $caps($net) 1 2] pins wire
  }
  set sum($row) [lmap value $sum($row) add [list 1 $internal $switching $leakage $total $pins $wire] {
    expr {$value + $add}
  }]
  dict incr sizes($row) [string map {sg13g2_ {}} [dict get $facts($name) master]]
}
set sum(clk) {0 0.0 0.0 0.0 0.0 0.0 0.0}
set sum(all) $sum(clk)
foreach row [dict keys $labels] {
  foreach total {clk all} {
    if {$total eq "all" || $row ne "apb"} {
      set sum($total) [lmap value $sum($total) add $sum($row) {expr {$value + $add}}]
    }
  }
}

# Sink pins
# A sink's share of a leaf net's switching power is its part of the net's capacitance.
proc pin_cap {pin} {
  set port [$pin liberty_port]
  if {$port eq "NULL"} {
    fail "no Liberty pin for [get_full_name $pin]"
    return 0.0
  }
  return [$port capacitance $::scene max]
}
foreach kind {macro register diode} {
  set sink_sum($kind) {0 0.0 0.0}
}
set port_caps [list [$net_of($port_net) capacitance $scene max] [$net_of($port_net) pin_capacitance $scene max]]
lappend port_caps [expr {[lindex $port_caps 0] - [lindex $port_caps 1]}]
set port_density [lindex [get_property [lindex [get_pins -of_objects $net_of($port_net)] 0] activity] 0]
set port_switching [expr {0.5 * [lindex $port_caps 0] * $supply * $supply * $port_density}]
foreach net $tree_nets(clk) {
  set driver [dict get $net_facts($net) driver]
  if {$driver eq "port"} {
    set total [lindex $port_caps 0]
    set switching $port_switching
  } else {
    lassign $caps($net) total
    set switching [lindex $power($driver) 1]
  }
  foreach pin [get_pins -of_objects $net_of($net)] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[info exists facts($name)] && [dict exists $facts($name) kind]} {
      continue
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set kind [expr {[$master getType] eq "CORE_ANTENNACELL" ? "diode" : ([$master isBlock] ? "macro" : "register")}]
    set cap [pin_cap $pin]
    set share [expr {$total > 0 ? $switching * $cap / $total : 0.0}]
    set sink_sum($kind) [lmap value $sink_sum($kind) add [list 1 $cap $share] {expr {$value + $add}}]
  }
}
foreach {kind clock} {register clk macro clk diode clk} {
  set walked [expr {[info exists sink_pins($clock,$kind)] ? [llength $sink_pins($clock,$kind)] : 0}]
  if {$walked != [lindex $sink_sum($kind) 0]} {
    fail "$kind pins: [lindex $sink_sum($kind) 0] counted on the tree nets, $walked found by the walk"
  }
}

# Floor
# Registers and macros take C V^2 f at their pins. A leaf net at the full fanout adds at
# least the measured mean wire of today's leaf nets.
lassign $sink_sum(register) registers register_cap
lassign $sink_sum(macro) macros macro_cap
set sink_cap [expr {$register_cap + $macro_cap}]
set floor_pins [expr {$sink_cap * $supply * $supply * $floor_frequency}]
set leaf_nets [expr {int(ceil(double($registers + $macros) / $leaf_fanout))}]
set mean_leaf_wire [expr {[lindex $sum(leaf) 0] ? [lindex $sum(leaf) 6] / [lindex $sum(leaf) 0] : 0.0}]
set leaf_wire [expr {$leaf_nets * $mean_leaf_wire}]
set floor_total [expr {($sink_cap + $leaf_wire) * $supply * $supply * $floor_frequency}]
set design_power [lrange [sta::design_power $scene] 0 3]

# Cross-check with an instance power file
# Lines are instance, cell, internal, switching, leakage and total in W.
set check_lines {}
if {$instances_file ne ""} {
  set in [open $instances_file]
  gets $in header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$instances_file: unexpected header '$header'"
  }
  set line_number 1
  while {[gets $in line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || [catch {foreach value [lrange $fields 2 5] { expr {double($value)} }}]} {
      fail "$instances_file:$line_number: unparsed line '$line'"
      continue
    }
    set listed([lindex $fields 0]) [lrange $fields 2 5]
  }
  close $in
  set ours 0.0
  set theirs 0.0
  set missing {}
  set components {internal switching leakage total}
  foreach part $components {
    set worst($part) {0.0 -}
  }
  foreach name [array names row_of] {
    set plain [string map {\\ {}} $name]
    if {![info exists listed($plain)]} {
      lappend missing $name
      continue
    }
    set ours [expr {$ours + [lindex $power($name) 3]}]
    set theirs [expr {$theirs + [lindex $listed($plain) 3]}]
    foreach part $components here $power($name) there $listed($plain) {
      set difference [expr {abs($here - $there)}]
      if {$difference > [lindex $worst($part) 0]} {
        set worst($part) [list $difference $plain]
      }
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] clock cells are not in $instances_file, such as [lrange $missing 0 2]"
  }
  set deviation [expr {$theirs > 0 ? ($ours - $theirs) / $theirs : 1.0}]
  lappend check_lines [format "instances file  %s" $instances_file]
  lappend check_lines [format "clock total     %.4f mW here, %.4f mW there over the same %d cells, %+.4f%% (limit %.0f%%)" \
    [expr {$ours * 1e3}] [expr {$theirs * 1e3}] [expr {[array size row_of] - [llength $missing]}] \
    [expr {$deviation * 100}] [expr {$instances_tolerance * 100}]]
  foreach part $components {
    lappend check_lines [format "largest %-9s difference %.3e W at %s" $part {*}$worst($part)]
  }
  if {abs($deviation) > $instances_tolerance} {
    fail [format "clock total differs from %s by %+.3f%%" $instances_file [expr {$deviation * 100}]]
  }
}

# Report
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
proc pf {farads} {
  return [format %.3f [expr {$farads * 1e12}]]
}
proc size_list {sizes} {
  return [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $sizes] {
    format "%s x%d" $master $count
  }] ", "]
}
set lines {}
lappend lines "Clock network power at typical, 1.20 V and 25 C"
lappend lines "database    $database"
lappend lines "parasitics  $parasitics"
lappend lines "activity    [expr {$activity eq "" ? "none" : $activity}][expr {$without_user ? ", and clocks clk 8.695 ns and apb_pclk 20 ns" : ""}]"
lappend lines ""
set format "%-32s %6s %9s %9s %9s %9s %8s %8s  %s"
lappend lines [format $format row cells internal switching leakage total "pin cap" "wire cap" sizes]
lappend lines [format $format "" "" mW mW uW mW pF pF ""]
foreach row [concat [dict keys $labels] clk all] {
  if {$row eq "apb"} {
    lassign $sum(clk) count internal switching leakage total pins wire
    lappend lines [format $format "clk network" $count [mw $internal] [mw $switching] \
      [format %.2f [expr {$leakage * 1e6}]] [mw $total] [pf $pins] [pf $wire] ""]
  }
  if {$row eq "clk"} {
    continue
  }
  lassign $sum($row) count internal switching leakage total pins wire
  set label [expr {$row eq "all" ? "total" : [dict get $labels $row]}]
  lappend lines [format $format $label $count [mw $internal] [mw $switching] \
    [format %.2f [expr {$leakage * 1e6}]] [mw $total] [pf $pins] [pf $wire] \
    [expr {$row eq "all" ? "" : [size_list $sizes($row)]}]]
}
lappend lines ""
set format "%-32s %6s %9s %9s"
lappend lines [format $format "sink pins, clk" pins "pin cap" "share of switching"]
lappend lines [format $format "" "" pF mW]
foreach {kind label} {macro "SRAM clock pins (A_CLK)" register "register clock pins (CLK)" diode "antenna diode pins"} {
  lassign $sink_sum($kind) count cap share
  lappend lines [format $format $label $count [pf $cap] [mw $share]]
}
lappend lines ""
lappend lines "Rows of cells add up to the total. The sink pins are loads of those cells, and their\
 share is part of the switching above."
lappend lines [format "The clk port net (pin %s pF, wire %s pF) is driven from outside, and its %s mW of switching\
 is in no row." [pf [lindex $port_caps 1]] [pf [lindex $port_caps 2]] [mw $port_switching]]
if {$activity ne ""} {
  lappend lines [format "Design total %s mW, of which the clock network %s mW (%.1f%%)." [mw [lindex $design_power 3]] \
    [mw [lindex $sum(all) 4]] [expr {100.0 * [lindex $sum(all) 4] / [lindex $design_power 3]}]]
}
lappend lines "Root gates: [join [lsort $root_gates] {, }]"
lappend lines "Trunk nets: [join [lmap net $trunk_nets {format "%s (%s)" $net [[rule_of $net] getName]}] {, }]"
lappend lines "First-level nets: [join [lsort $first_level_nets] {, }]"
set parts {}
foreach name [array names row_of] {
  if {[string match *_part_*_buf $name]} {
    dict incr parts [dict get $labels $row_of($name)]
  }
}
lappend lines "Wide-net part buffers have no mark of their own in the netlist. Each sits between\
 a buffer and its next level like any tree level, so they fall under\
 the rules above ([expr {[dict size $parts] ? [join [lmap {row count} $parts {format "%d named *_part_*_buf among %s" $count $row}] {, }] : "none named *_part_*_buf"}])."
lappend lines [format "Clock-network pins without user activity: %d of %d%s." $without_user $tree_pins \
  [expr {$without_user ? ". They take the activity of the nearest annotated pin above\
 them, carried through the buffers, or their clock's own where none is annotated, and\
 $gates_enabled clock gates without user activity at their outputs are taken as always enabled" : ""}]]
lappend lines ""
lappend lines [format "Floor: %d register and %d SRAM clock pins hold %s pF, which takes %s mW as C V^2 f at %.0f MHz and %.2f V." \
  $registers $macros [pf $sink_cap] [mw $floor_pins] [expr {$floor_frequency / 1e6}] $supply]
lappend lines [format "At fanout %d they need at least %d leaf nets. At the measured mean leaf-net wire of %s pF\
 (over %d leaf drivers) that is %s pF of wire more, %s mW in all." \
  $leaf_fanout $leaf_nets [pf $mean_leaf_wire] [lindex $sum(leaf) 0] [pf $leaf_wire] [mw $floor_total]]
if {[llength $check_lines]} {
  lappend lines ""
  lappend lines {*}$check_lines
}
if {[llength $failures]} {
  lappend lines ""
  lappend lines {*}[lmap message $failures {format "FAIL %s" $message}]
}

file mkdir $out_dir
set out [open $out_dir/clock_power.txt w]
puts $out [join $lines \n]
close $out
set out [open $out_dir/clock_power_cells.tsv w]
puts $out "instance\trow\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tlisted_total_w"
foreach name [lsort [array names row_of]] {
  set plain [string map {\\ {}} $name]
  puts $out [join [list $plain $row_of($name) [dict get $facts($name) master] {*}$power($name) \
    [expr {[info exists listed($plain)] ? [lindex $listed($plain) 3] : ""}]] \t]
}
close $out
puts [join $lines \n]
puts "clock_power: report in $out_dir/clock_power.txt"
if {[llength $failures]} {
  stop
}

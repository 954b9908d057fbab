# Clock tree and timing repair at both corners
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_corners repair
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::out_dir/reports
file mkdir $reports

# Trunk landmarks from the placed SRAMs
set srams [find_srams]
proc sram_box {srams key} {
  set box [[dict get $srams $key] getBBox]
  return [list [to_micron [$box xMin]] [to_micron [$box yMin]] \
    [to_micron [$box xMax]] [to_micron [$box yMax]]]
}
lassign [sram_box $srams "1 0"] west_end north_top_low
lassign [sram_box $srams "1 1"] east_low - east_end
lassign [sram_box $srams "1 2"] - north_bottom_low - north_bottom_high
lassign [sram_box $srams "2 0"] - south_top_low - south_top_high
lassign [sram_box $srams "2 2"] - - - south_bottom_high
set street_x [expr {([lindex [sram_box $srams "1 0"] 2] + $east_low) / 2}]
set spine_y [expr {($south_top_high + $north_bottom_low) / 2}]
set entries [dict create \
  west [list [expr {$west_end - 40}] $spine_y] \
  channel_n [list $street_x [expr {($north_bottom_high + $north_top_low) / 2}]] \
  channel_s [list $street_x [expr {($south_bottom_high + $south_top_low) / 2}]] \
  east [list [expr {$east_end + 20}] $spine_y]]

# Zones
# The macro rows part the core into five zones: the west region, channel N, the spine
# with the street, channel S and the east region. The tree below a branch head groups
# each zone's loads apart, so that no leaf and no net of the tree crosses a macro row.
# A leaf grouped by place alone put six channel-N and two channel-S registers on one
# buf_16 in the spine, and its wire over the rows broke the register clock-pin slew.
# The zones meet at the middle of the west and east macro columns' edges and of the
# spine's two macro rows, so that an SRAM's clock pin goes with the channel it faces.
lassign [sram_box $srams "1 0"] column_west
lassign [sram_box $srams "1 1"] - - column_east
set ::zone_limits [list [micron $column_west] [micron $column_east] \
  [micron [expr {($north_bottom_low + $north_bottom_high) / 2}]] \
  [micron [expr {($south_top_low + $south_top_high) / 2}]]]
set ::zone_rows {channel_n spine channel_s}
set ::street_x $street_x
set ::zone_west_side [expr {$column_west - $::macro_halo - 10}]
set ::zone_east_side [expr {$column_east + $::macro_halo + 10}]
proc zone_of {x y} {
  lassign $::zone_limits west east north south
  if {$x < $west} {
    return west
  }
  if {$x > $east} {
    return east
  }
  if {$y > $north} {
    return channel_n
  }
  if {$y < $south} {
    return channel_s
  }
  return spine
}

# Groups of up to size nodes, halved by position along the longer side of their box,
# as equal as the count allows
proc split_groups {nodes size} {
  set count [llength $nodes]
  if {$count <= $size} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $nodes]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [split_groups [lrange $sorted $first end] $size]]
}

# Groups of up to size nodes, each within one zone
proc split_by_zone {nodes size} {
  set zones {}
  foreach node $nodes {
    dict lappend zones [zone_of [lindex $node 1] [lindex $node 2]] $node
  }
  set groups {}
  dict for {zone members} $zones {
    lappend groups {*}[split_groups $members $size]
  }
  return $groups
}

# Clock cells on legal sites
# A cell goes on the nearest row to the point, and takes that row's orientation, since
# rows alternate R0 and MX.
proc place_clock_cell {inst x y {status FIRM}} {
  set dbu_x [micron $x]
  set dbu_y [micron $y]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 1e18
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set column_x [expr {max([$box xMin], min($dbu_x, [$box xMax] - $width))}]
    set distance [expr {abs($column_x - $dbu_x) + abs(([$box yMin] + [$box yMax]) / 2 - $dbu_y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
      set best_x $column_x
    }
  }
  set box [$best getBBox]
  set site_width [[$best getSite] getWidth]
  set left [expr {[$box xMin] + (($best_x - [$box xMin]) / $site_width) * $site_width}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus $status
  return [to_micron [expr {$left + $width}]]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Centre of a net's loads in microns
proc load_centre {net} {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
      incr loads
    }
  }
  return [list [to_micron [expr {$sum_x / $loads}]] [to_micron [expr {$sum_y / $loads}]]]
}

# Subtree of a clock pin
# The result is the name of the nearest fine-grain gate above the pin, or else the
# first-level net that the pin hangs on.
proc clock_branch {iterm first_level} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[$net getName] in $first_level} {
      return [$net getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Mean and spread of the clock latency at the slow corner, by branch
proc branch_latencies {first_level {clock_name clk}} {
  set sums {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e9 -corner slow] {
    set clock [$path_end target_clk]
    if {$clock eq "NULL" || [get_name $clock] ne $clock_name} {
      continue
    }
    set inst [sta::sta_to_db_inst [[[$path_end vertex] pin] instance]]
    if {$inst eq "NULL" || ![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
      continue
    }
    set branch [clock_branch [$inst findITerm CLK] $first_level]
    set latency [expr {[$path_end target_clk_delay] * 1e9}]
    if {![dict exists $sums $branch]} {
      dict set sums $branch [list 0 0.0 1e9 -1e9]
    }
    lassign [dict get $sums $branch] count sum low high
    dict set sums $branch [list [incr count] [expr {$sum + $latency}] \
      [expr {min($low, $latency)}] [expr {max($high, $latency)}]]
  }
  set result {}
  dict for {branch values} $sums {
    lassign $values count sum low high
    dict set result $branch [list [expr {$sum / $count}] $low $high $count]
  }
  return $result
}

# Buffer between a driver and all of its loads
proc split_net {net driver master name x y {status FIRM}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set feed [odb::dbNet_create $block ${name}_in]
  $feed setSigType CLOCK
  $driver disconnect
  $driver connect $feed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  place_clock_cell $buffer $x $y $status
  return $buffer
}

# Root buffer at the clock pin
# The port net keeps only the root buffer, and the buffer takes over every load.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set trunk [odb::dbNet_create $block clk_trunk]
$trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
set root [odb::dbInst_create $block [$db findMaster $::clock_buffer] clk_root_buf]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $trunk
set pin_box [$clock_port getBBox]
set root_right [place_clock_cell $root [to_micron [[$block getCoreArea] xMin]] \
  [to_micron [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]

# Always-on branch
# The front registers get a buffer of their own beside the root, so that the trunk net
# holds only the root gates and the trunk repeaters.
set front [odb::dbNet_create $block clk_front]
$front setSigType CLOCK
foreach iterm [$trunk getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ni [dict keys $::root_gates]} {
    $iterm disconnect
    $iterm connect $front
  }
}
set front_buffer [odb::dbInst_create $block [$db findMaster $::clock_buffer] clk_front_buf]
[$front_buffer findITerm A] connect $trunk
[$front_buffer findITerm X] connect $front
place_clock_cell $front_buffer [expr {$root_right + 1}] \
  [to_micron [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# Trunk repeaters
# The trunk from the root to the street is about 1.2 mm, and as one net its far end
# had 0.5 ns of slew at slow. A repeater in the gap that the spine blockage leaves
# over the middle of the west macro column halves it. The repeater where the street
# meets the spine drives the lane gates up and down the street, and a second one in
# the gap over the east column drives the out gate and the east front buffer.
lassign [sram_box $srams "1 0"] west_column_low - west_column_high
set trunk_west [odb::dbNet_create $block clk_trunk_west]
$trunk_west setSigType CLOCK
set repeater [odb::dbInst_create $block [$db findMaster $::clock_buffer] clk_trunk_west_buf]
[$repeater findITerm A] connect $trunk
[$repeater findITerm X] connect $trunk_west
place_clock_cell $repeater [expr {($west_column_low + $west_column_high) / 2 - 4}] $spine_y

set junction [odb::dbNet_create $block clk_trunk_street]
$junction setSigType CLOCK
set repeater [odb::dbInst_create $block [$db findMaster $::clock_buffer] clk_trunk_buf]
[$repeater findITerm A] connect $trunk_west
[$repeater findITerm X] connect $junction
place_clock_cell $repeater $street_x $spine_y

set trunk_east [odb::dbNet_create $block clk_trunk_east]
$trunk_east setSigType CLOCK
set repeater [odb::dbInst_create $block [$db findMaster $::clock_buffer] clk_trunk_east_buf]
[$repeater findITerm A] connect $junction
[$repeater findITerm X] connect $trunk_east
place_clock_cell $repeater [expr {($east_low + $east_end) / 2 - 4}] $spine_y

# Root gates at the region entries, each with its first buffer level beside it
foreach {gate_name entry} $::root_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "cts: no root gate $gate_name"
  }
  if {$entry eq "east"} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $trunk_east
  } elseif {$entry ne "west"} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $junction
  }
  lassign [dict get $entries $entry] x y
  set gate_right [place_clock_cell $gate $x $y]
  set gated [[$gate findITerm GCLK] getNet]
  split_net $gated [$gate findITerm GCLK] $::clock_buffer [$gated getName]_buf $gate_right $y
  puts [format "cts: %-20s at (%.1f, %.1f) drives [$gated getName]_buf" $gate_name $x $y]
}

# Fine-grain gates
# Each gate moves to the centre of its registers, since the placer left it near the
# root gate that clocked it. This comes before the front branch is split by region,
# so that a gate goes with its registers' side.
set fine_gates {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [$gate getName] in [dict keys $::root_gates]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  place_clock_cell $gate {*}[load_centre $gated] PLACED
  lappend fine_gates $gate
}

# Always-on branch of the east region
# The crossings and the register side of the front branch sit in the east region, so
# they take a front buffer of their own at the east end of the trunk.
set front_east [odb::dbNet_create $block clk_front_east]
$front_east setSigType CLOCK
foreach iterm [$front getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [to_micron [[[$iterm getInst] getBBox] xMin]] > $street_x} {
    $iterm disconnect
    $iterm connect $front_east
  }
}
set front_east_buffer [odb::dbInst_create $block [$db findMaster $::clock_buffer] clk_front_east_buf]
[$front_east_buffer findITerm A] connect $trunk_east
[$front_east_buffer findITerm X] connect $front_east
lassign [dict get $entries east] x y
place_clock_cell $front_east_buffer [expr {$x + 30}] $y

# Tree nets: the first level, each fine-grain gate's net and the apb_pclk port
set first_level {clk_front clk_front_east clk_ratio clk_lane_n clk_lane_s clk_out}
set tree_nets [lmap name $first_level {$block findNet $name}]
foreach gate $fine_gates {
  lappend tree_nets [[$gate findITerm GCLK] getNet]
}
lappend tree_nets [[$block findBTerm apb_pclk] getNet]

# Registers and gates apart below the first level
# The first buffer level of each branch, and the apb_pclk port, drives one buffer for
# the registers and one for each group of up to 8 fine-grain gates in one zone. The tree is built
# under the register buffer only, so each gate is clocked two stages below the root
# gate rather than at a leaf, which keeps its registers close to their neighbours in
# time.
set register_nets {}
foreach net $tree_nets {
  set name [$net getName]
  if {$name ni $first_level && $name ne "apb_pclk"} {
    continue
  }
  set gates {}
  set registers [odb::dbNet_create $block ${name}_regs]
  $registers setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      set box [[$iterm getInst] getBBox]
      lappend gates [list $iterm [$box xMin] [$box yMin]]
      continue
    }
    $iterm disconnect
    $iterm connect $registers
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::clock_buffer] ${name}_regs_buf]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $registers
  place_clock_cell $buffer {*}[load_centre $registers] PLACED
  lappend register_nets $registers
  set group 0
  foreach members [split_by_zone $gates $::clock_cluster_size] {
    set gate_net [odb::dbNet_create $block ${name}_gates_$group]
    $gate_net setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $gate_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::clock_buffer] ${name}_gates_${group}_buf]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $gate_net
    place_clock_cell $buffer {*}[load_centre $gate_net] PLACED
    incr group
  }
  puts "cts: $name drives ${name}_regs and [llength $gates] gates in $group groups"
}
set tree_nets [concat $register_nets [lrange $tree_nets [llength $first_level] end]]

# Repeaters on the first level
# A register or gate-group buffer far from its branch buffer left up to 0.57 ns of
# slew on the first-level net at placement. Each load beyond 300 um gets a buf_16 of
# its own halfway along. Clocking the whole tree by repair_clock_nets at 250 um
# instead added about 1 ns to every branch.
foreach name $first_level {
  set net [$block findNet $name]
  set driver_box [[[driver_of $net] getInst] getBBox]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]
    if {$distance <= [micron 300]} {
      continue
    }
    set load_name [[$iterm getInst] getName]
    set feed [odb::dbNet_create $block ${load_name}_feed]
    $feed setSigType CLOCK
    set repeater [odb::dbInst_create $block [$db findMaster $::clock_buffer] ${load_name}_repeater]
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $feed
    $iterm disconnect
    $iterm connect $feed
    place_clock_cell $repeater [to_micron [expr {([$box xMin] + [$driver_box xMin]) / 2}]] \
      [to_micron [expr {([$box yMin] + [$driver_box yMin]) / 2}]] PLACED
    puts [format "cts: repeater for %s, %.0f um from %s" $load_name [to_micron $distance] $name]
  }
}

# Tree
# Each tree net gets an 8-ary tree of its own. Its loads in each zone are halved by
# position, along the longer side of their box, until no group holds more than 8, with
# the groups as equal as the count allows. Each group gets a driver at its centre,
# which lies in the group's zone, and the drivers are grouped again in the same way
# until the tree net drives 8 or fewer. Every load
# of a tree thus sits the same number of stages below its root, and no net needs a
# dummy load or a repeater to balance it.
proc pin_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc pin_capacitance {iterm} {
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  return [get_property [lindex [get_lib_pins $name] 0] capacitance]
}

# Load of a group driven from its centre, or from the given point: its pins and a star
# of wire to them
proc group_load {group {at ""}} {
  lassign [expr {$at eq "" ? [group_centre $group] : $at}] x y
  set wire 0
  set pins 0.0
  foreach node $group {
    lassign $node iterm node_x node_y
    incr wire [expr {abs($node_x - $x) + abs($node_y - $y)}]
    set pins [expr {$pins + [pin_capacitance $iterm]}]
  }
  return [expr {$pins + [to_micron $wire] * $::clock_wire_capacitance}]
}

proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach node $group {
    incr sum_x [lindex $node 1]
    incr sum_y [lindex $node 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Driver of a group
# The smallest buffer whose load is within the limit set for it. A group too wide for
# the largest buffer is halved again, so a driver never works past its limit.
proc driver_master {load limits} {
  foreach {master limit} $limits {
    if {$load <= $limit} {
      return $master
    }
  }
  return ""
}

proc fit_groups {groups} {
  set fitted {}
  foreach group $groups {
    if {[llength $group] > 1 && [driver_master [group_load $group] $::clock_level_loads] eq ""} {
      set fitted [concat $fitted [fit_groups [split_groups $group [expr {([llength $group] + 1) / 2}]]]]
    } else {
      lappend fitted $group
    }
  }
  return $fitted
}

# A driver for one group, hung on the given net, at the group's centre or the given
# point; the result is the driver's input as a node of the level above.
proc add_driver {net group name level {at ""}} {
  set block [ord::get_db_block]
  set load [group_load $group $at]
  set limits [expr {$level == 0 ? $::clock_leaf_loads : $::clock_level_loads}]
  set master [driver_master $load $limits]
  if {$master eq ""} {
    set master [lindex $limits end-1]
    puts [format "cts: %s drives %.3f pF, over the limit of %s" $name $load $master]
  }
  set child_net [odb::dbNet_create $block $name]
  $child_net setSigType CLOCK
  foreach node $group {
    [lindex $node 0] disconnect
    [lindex $node 0] connect $child_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
  [$buffer findITerm X] connect $child_net
  [$buffer findITerm A] connect $net
  lassign [expr {$at eq "" ? [group_centre $group] : $at}] x y
  place_clock_cell $buffer [to_micron $x] [to_micron $y] PLACED
  return [list [$buffer findITerm A] $x $y]
}

# Subtree of one SRAM
# A macro's A_CLK must never arrive after its capture registers, and with 8 loads a
# driver it cannot share one leaf with all 64 of them. The capture registers get 8
# leaves of their own, the leaves go in two groups, and A_CLK hangs on the first
# group's net, one leaf stage ahead of every capture register. The subtree enters its
# register tree three levels up, where the other registers' drivers of the same depth
# are.
proc sram_subtree {net sram} {
  set prefix [string map {. _ / _} [$sram getName]]_clock
  set clock_pin [$sram findITerm A_CLK]
  set bank [string map {/ .} [string range [$sram getName] 0 end-7]]
  set captures {}
  foreach iterm [$net getITerms] {
    if {[string match "$bank.capture_word*" [[$iterm getInst] getName]]} {
      lappend captures [list $iterm {*}[pin_position $iterm]]
    }
  }
  if {[llength $captures] == 0 || [llength $captures] > ($::clock_cluster_size - 1) * $::clock_cluster_size ** 2} {
    error "cts: [$sram getName] has [llength $captures] capture registers on [$net getName]"
  }
  set leaves {}
  set index 0
  foreach group [split_by_zone $captures $::clock_cluster_size] {
    lappend leaves [add_driver $net $group ${prefix}_l0_$index 0]
    incr index
  }
  # A_CLK joins a group of its own zone, or the first group if none is in it.
  set groups [split_by_zone $leaves [expr {$::clock_cluster_size - 1}]]
  set clock_node [list $clock_pin {*}[pin_position $clock_pin]]
  set clock_group 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set member [lindex $groups $index 0]
    if {[zone_of [lindex $member 1] [lindex $member 2]] eq [zone_of {*}[lrange $clock_node 1 2]]} {
      set clock_group $index
      break
    }
  }
  lset groups $clock_group end+1 $clock_node
  if {[llength $groups] == 1} {
    return [list [add_driver $net [lindex $groups 0] ${prefix}_l1_0 1] 2]
  }
  set nodes {}
  set index 0
  foreach group $groups {
    lappend nodes [add_driver $net $group ${prefix}_l1_$index 1]
    incr index
  }
  return [list [add_driver $net $nodes ${prefix}_l2_0 2] 3]
}

# Levels of one tree net
# Each node carries the number of driver levels already below it. A level groups only
# the nodes with that many levels below, and the levels go on until 8 or fewer nodes
# remain, all of the same depth.
proc build_tree {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  set done {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master && [[[$inst findITerm A_CLK] getNet] getName] eq $name} {
      lappend done {*}[sram_subtree $net $inst]
    }
  }
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [lsearch -exact -index 0 [dict keys $done] $iterm] < 0} {
      lappend nodes [list $iterm {*}[pin_position $iterm] 0]
    }
  }
  foreach {node depth} $done {
    lappend nodes [list {*}$node $depth]
  }

  # A fine-grain gate has drive 1, so it drives one buffer beside it, which drives the
  # top of its tree.
  set driver [driver_of $net]
  set driver [expr {$driver eq "" ? "" : [$driver getInst]}]
  set top ""
  if {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_slgcp_1" && [llength $nodes] > 1} {
    set top [odb::dbNet_create $block ${name}_top]
    $top setSigType CLOCK
    foreach node $nodes {
      [lindex $node 0] disconnect
      [lindex $node 0] connect $top
    }
    set top_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_tree_buffer] ${name}_top_buf]
    [$top_buffer findITerm A] connect $net
    [$top_buffer findITerm X] connect $top
    set box [$driver getBBox]
    place_clock_cell $top_buffer [to_micron [$box xMax]] [to_micron [$box yMin]] PLACED
    set net $top
  }

  set level 0
  while {[llength $nodes] > $::clock_cluster_size
         || [llength [lsort -unique [lmap node $nodes {lindex $node 3}]]] > 1} {
    set ready {}
    set waiting {}
    foreach node $nodes {
      if {[lindex $node 3] == $level} {
        lappend ready $node
      } else {
        lappend waiting $node
      }
    }
    set nodes $waiting
    if {[llength $ready] == 0} {
      incr level
      continue
    }
    set index 0
    foreach group [fit_groups [split_by_zone $ready $::clock_cluster_size]] {
      lappend nodes [list {*}[add_driver $net $group ${name}_l${level}_$index $level] [expr {$level + 1}]]
      incr index
    }
    incr level
  }

  # Zone heads
  # Top nodes in more than one of channel N, the spine and channel S would share a net
  # across a macro row. Each zone's top nodes then get a head of their own, one level
  # up. The head of a channel or of the spine stands in the west or east region,
  # whichever is nearer its nodes, level with them, so that its wires enter from the
  # open end; the head of the west or east region stands at its nodes' centre.
  set zones {}
  foreach node $nodes {
    dict lappend zones [zone_of [lindex $node 1] [lindex $node 2]] $node
  }
  set row_zones [lmap zone [dict keys $zones] {expr {$zone in $::zone_rows ? $zone : [continue]}}]
  if {[llength $row_zones] > 1} {
    set heads {}
    dict for {zone members} $zones {
      set at [group_centre $members]
      if {$zone in $::zone_rows} {
        lset at 0 [expr {[lindex $at 0] < [micron $::street_x] ? [micron $::zone_west_side] : [micron $::zone_east_side]}]
      }
      lappend heads [list {*}[add_driver $net $members ${name}_${zone} $level $at] [expr {$level + 1}]]
    }
    puts "cts: $name has a head for each of [join [dict keys $zones] {, }]"
    set nodes $heads
    incr level
  }

  # The top buffer takes the size that its nodes need.
  if {$top ne ""} {
    set master [driver_master [group_load $nodes] $::clock_level_loads]
    if {$master eq ""} {
      set master [lindex $::clock_level_loads end-1]
      puts [format "cts: %s drives %.3f pF, over the limit of %s" ${name}_top_buf [group_load $nodes] $master]
    }
    $top_buffer swapMaster [[ord::get_db] findMaster $master]
  }
  return $level
}

set_corner_rc Metal5
foreach net $tree_nets {
  set loads [load_count $net]
  set levels [build_tree $net]
  puts "cts: [$net getName] $loads loads, $levels levels"
}

# Nets across the macro rows
# A net below a branch head that joins more than one of channel N, the spine and
# channel S would cross a macro row. The zone grouping keeps every net that a tree
# forms within one zone, so only a driver placed at the centre of loads in several
# zones can make one. Such a driver moves into the west or east region, whichever is
# nearer its loads' centre, and the net's wires then reach the channels from their
# open ends. The move can make the net above it cross in turn, so this repeats up to
# the branch heads. A net still across the rows stops the stage.
proc nets_below {heads} {
  set found {}
  set queue $heads
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      foreach output {X GCLK} {
        set out [$inst findITerm $output]
        if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
          continue
        }
        if {[$out getNet] ni $found} {
          lappend found [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

proc crossing_zones {net} {
  set zones {}
  foreach iterm [$net getITerms] {
    set zone [zone_of {*}[pin_position $iterm]]
    if {$zone in $::zone_rows && $zone ni $zones} {
      lappend zones $zone
    }
  }
  return [expr {[llength $zones] > 1 ? $zones : {}}]
}

set heads [concat [lmap name $first_level {$block findNet $name}] [list [[$block findBTerm apb_pclk] getNet]]]
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  foreach net [nets_below $heads] {
    set zones [crossing_zones $net]
    if {[llength $zones] == 0} {
      continue
    }
    set driver [[driver_of $net] getInst]
    lassign [load_centre $net] x y
    set side [expr {$x < $street_x ? $::zone_west_side : $::zone_east_side}]
    place_clock_cell $driver $side $y PLACED
    puts [format "cts: %s joins %s, its driver %s moves to (%.1f, %.1f)" \
      [$net getName] [join $zones " and "] [$driver getName] $side $y]
    incr moved
  }
  if {$moved == 0} {
    break
  }
}
set crossing {}
foreach net [nets_below $heads] {
  if {[llength [crossing_zones $net]]} {
    lappend crossing "[$net getName] ([join [crossing_zones $net] { and }])"
  }
}
if {[llength $crossing]} {
  error "cts: [llength $crossing] clock nets cross a macro row: [join $crossing {, }]"
}
puts "cts: [llength [nets_below $heads]] clock nets below the branch heads, none across a macro row"

# Subtree balance
# Below its first level each branch has a register tree and a tree under each
# fine-grain gate, and the gates, their buffers and the deeper trees of large groups
# make some registers later. A chain of buf_2 ahead of each earlier subtree, at the
# register buffer's input or at the gate's clock input, brings its mean latency at the
# slow corner up to the latest subtree's, for clk and apb_pclk each. A buf_2 stage
# drives one light input, and its own input is 2.6 fF against a buf_16's 17 fF.

# Chain ahead of the subtree under a branch head or a fine-grain gate
proc subtree_input {branch roots} {
  set block [ord::get_db_block]
  if {$branch in $roots} {
    return [[$block findInst ${branch}_regs_buf] findITerm A]
  }
  return [[$block findInst $branch] findITerm CLK]
}

proc add_stages {branch roots stages} {
  set input [subtree_input $branch $roots]
  set box [[$input getInst] getBBox]
  set block [ord::get_db_block]
  set name [string map {. _ / _} $branch]
  set first 0
  while {[$block findInst ${name}_delay_${first}_buf] ne "NULL"} {
    incr first
  }
  set source_net [$input getNet]
  for {set stage $first} {$stage < $first + $stages} {incr stage} {
    set feed [odb::dbNet_create $block ${name}_delay_$stage]
    $feed setSigType CLOCK
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] ${name}_delay_${stage}_buf]
    [$delay findITerm A] connect $source_net
    [$delay findITerm X] connect $feed
    place_clock_cell $delay [to_micron [$box xMin]] [to_micron [$box yMin]] PLACED
    set source_net $feed
  }
  $input disconnect
  $input connect $source_net
}

# The first pass adds whole stages below each gap, since the last stage into a buf_16
# head is slower (0.13 ns) than the others. The second pass times the tree again and
# adds what is still missing to the nearest stage.
set ::clock_tree_built 1
read_sdc $::sdc_file
foreach {clock_name roots} [list clk $first_level apb_pclk apb_pclk] {
  foreach pass {first second} {
    estimate_parasitics -placement
    set latencies [branch_latencies $roots $clock_name]
    if {$pass eq "first"} {
      set target 0
      dict for {branch values} $latencies {
        set target [expr {max($target, [lindex $values 0])}]
      }
    }
    dict for {branch values} $latencies {
      set gap [expr {($target - [lindex $values 0]) / $::clock_stage_delay}]
      set stages [expr {$pass eq "first" ? int(floor($gap)) : int(round($gap))}]
      if {$stages > 0} {
        add_stages $branch $roots $stages
      }
      puts [format "cts: %-6s %-32s mean %.3f ns (%.3f to %.3f, %d pins), target %.3f ns, %s pass, %d stages added" \
        $clock_name $branch {*}[lrange $values 0 3] $target $pass $stages]
    }
  }
}
estimate_parasitics -placement
foreach {clock_name roots} [list clk $first_level apb_pclk apb_pclk] {
  dict for {branch values} [branch_latencies $roots $clock_name] {
    puts [format "cts: %-6s %-32s mean %.3f ns (%.3f to %.3f, %d pins) after balance" $clock_name $branch {*}$values]
  }
}

# Fanout
# The tree's construction keeps every clock net within the Liberty fanout of 8, and a
# net over it stops the stage here.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [load_count $net] > $::clock_cluster_size} {
    error "cts: clock net [$net getName] has [load_count $net] loads"
  }
}

# Trunk rule, double width and spacing on Metal4 and Metal5
# Every net from the clock port through the root gates to the first buffer level.
create_ndr -name clock_trunk -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
set trunk_nets [list $port_net]
foreach {gate_name entry} $::root_gates {
  set gate [$block findInst $gate_name]
  lappend trunk_nets [[$gate findITerm GCLK] getNet]
  set net [[$gate findITerm CLK] getNet]
  while {$net ne $port_net} {
    if {$net ni $trunk_nets} {
      lappend trunk_nets $net
    }
    set net [[[[driver_of $net] getInst] findITerm A] getNet]
  }
}
# The apb_pclk port net is that clock's trunk, from the port to its register head and
# gate-group buffer.
lappend trunk_nets [[$block findBTerm apb_pclk] getNet]
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}
puts "cts: trunk rule on [llength $trunk_nets] nets: [lmap net $trunk_nets {$net getName}]"

# Long tree nets at double width
# The ratio unit's registers spread over most of the west region and the lane
# registers along a whole channel, so the upper levels of their trees reach several
# hundred um. The farthest loads on such nets are the latest registers and the worst
# tree slew. Every other clock net with a load more than 400 um from its driver gets
# the trunk's width and spacing, which about halves its wire resistance.
create_ndr -name clock_long -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net in $trunk_nets} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set driver_box [[$driver getInst] getBBox]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin]) > [micron 400]} {
      $net setNonDefaultRule [$block findNonDefaultRule clock_long]
      lappend long_nets [$net getName]
      break
    }
  }
}
puts "cts: double width on [llength $long_nets] long tree nets: $long_nets"

# Legal placement of the tree
detailed_placement
global_connect

# Electrical repair
# The root gates moved to the region entries, so their enable and test enable nets
# are long now.
estimate_parasitics -placement
release_test_ports
repair_design -slew_margin 20 -cap_margin 20
hold_test_ports

# Propagated clocks and port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::sdc_file
estimate_parasitics -placement
report_stage cts_tree

# Timing repair
repair_both_corners
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_clock_skew -setup -scenes slow > $reports/cts_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/cts_skew.rpt
report_clock_latency >> $reports/cts_skew.rpt
report_clock_slew $reports/cts_clock_slew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow \
  -fields {slew capacitance fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast \
  > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_stage cts

save_stage cts

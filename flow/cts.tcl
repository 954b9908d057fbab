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
proc branch_latencies {first_level} {
  set sums {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e9 -corner slow] {
    set clock [$path_end target_clk]
    if {$clock eq "NULL" || [get_name $clock] ne "clk"} {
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
# holds only the root gates. With registers on it, the tree builder balances them
# against its estimate of the gated trees by strings of delay buffers (20 in series).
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

# Fine-grain gates
# Each gate moves to the centre of its registers, since the placer left it near the
# root gate that clocked it. There it drives only the root buffer of its own tree, so
# it needs no buffer of its own. One beside each gate put every gated register a
# stage later and raised the latest subtree's mean from 2.06 to 2.28 ns at placement.
set first_level {clk_front clk_front_east clk_ratio clk_lane_n clk_lane_s clk_out}
set tree_nets [lmap name $first_level {$block findNet $name}]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [$gate getName] in [dict keys $::root_gates]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  place_clock_cell $gate {*}[load_centre $gated] PLACED
  lappend tree_nets $gated
}
lappend tree_nets [[$block findBTerm apb_pclk] getNet]

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked apart from their
# capture registers. The pins are taken off before the tree and hung on the capture
# registers' branch after it.
set sram_clocks {}
dict for {key inst} $srams {
  set pin [$inst findITerm A_CLK]
  dict set sram_clocks $key [[$pin getNet] getName]
  $pin disconnect
}

# Registers and gates apart below the first level
# The first buffer level of each branch drives one buffer for the registers and one
# for each group of up to 8 fine-grain gates. The tree is built under the register
# buffer only, so each gate is clocked two stages below the root gate rather than at
# a leaf, which keeps its registers close to their neighbours in time.
set register_nets {}
foreach net $tree_nets {
  set name [$net getName]
  if {$name ni $first_level} {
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
      lappend gates [list $iterm [[[$iterm getInst] getBBox] xMin]]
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
  set gates [lsort -integer -index 1 $gates]
  for {set group 0} {$group * $::clock_cluster_size < [llength $gates]} {incr group} {
    set first [expr {$group * $::clock_cluster_size}]
    set members [lrange $gates $first [expr {$first + $::clock_cluster_size - 1}]]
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
# The Liberty fanout limit of 8 binds the clock nets too. The trunk and the gate
# groups are left out of the tree builder, which would buffer the trunk again.
set_corner_rc Metal5
clock_tree_synthesis -root_buf $::clock_buffer -buf_list $::clock_buffers \
  -sink_clustering_enable -sink_clustering_size $::clock_cluster_size \
  -sink_clustering_max_diameter $::clock_cluster_diameter \
  -distance_between_buffers $::clock_buffer_distance \
  -repair_clock_nets -apply_ndr none -clk_nets [lmap net $tree_nets {$net getName}]
repair_clock_nets

# SRAM clocks on the capture registers' branch
# A leaf buffer drives at most 8 pins, so a macro cannot share one leaf with all 64
# registers. Its A_CLK goes on the leaf of its own registers that has a free pin and
# lies nearest, or else on the net that drives those leaves, which is earlier.
dict for {key inst} $srams {
  lassign $key lane bank
  set pin [$inst findITerm A_CLK]
  set pin_box [$pin getBBox]
  set leaves {}
  foreach flop [$block getInsts] {
    if {[string match "u_lane$lane.u_bank$bank.capture_word*" [$flop getName]]} {
      dict incr leaves [[$flop findITerm CLK] getNet]
    }
  }
  set best ""
  set best_distance 1e12
  dict for {leaf count} $leaves {
    if {[load_count $leaf] >= $::clock_cluster_size} {
      continue
    }
    set driver_box [[[driver_of $leaf] getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set parents {}
    dict for {leaf count} $leaves {
      dict incr parents [[[[driver_of $leaf] getInst] findITerm A] getNet]
    }
    foreach {parent count} [lsort -stride 2 -index 1 -integer -decreasing $parents] {
      if {[load_count $parent] < $::clock_cluster_size} {
        set best $parent
        break
      }
    }
  }
  if {$best eq ""} {
    error "cts: no free clock pin near [$inst getName]"
  }
  $pin connect $best
  puts "cts: [$inst getName] A_CLK on [$best getName] ([load_count $best] loads)"
}

# Wide clock nets
# The tree builder can leave a tree's root driving more than 8 pins (16 on one gate's
# net). Such loads are split by position into groups of up to 8, each behind a buffer.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq ""} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list $iterm [[[$iterm getInst] getBBox] xMin]]
    }
  }
  if {[llength $loads] <= $::clock_cluster_size} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  for {set group 0} {$group * $::clock_cluster_size < [llength $loads]} {incr group} {
    set first [expr {$group * $::clock_cluster_size}]
    set part [odb::dbNet_create $block [$net getName]_part_$group]
    $part setSigType CLOCK
    foreach load [lrange $loads $first [expr {$first + $::clock_cluster_size - 1}]] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $part
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::clock_buffer] [$net getName]_part_${group}_buf]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $part
    place_clock_cell $buffer {*}[load_centre $part] PLACED
  }
  puts "cts: [$net getName] had [llength $loads] loads, now $group groups"
}

# Subtree balance
# Below its first level each branch has a register tree and a tree under each
# fine-grain gate, and the gates and their buffers make the gated registers later.
# Buffers ahead of each earlier subtree, at the register buffer's output or at the
# gate's clock input, bring its mean latency at the slow corner up to the latest
# subtree's.
proc delay_chain {driver_term load_terms stages name} {
  set block [ord::get_db_block]
  set box [[$driver_term getInst] getBBox]
  if {[llength $load_terms] == 1} {
    set box [[[lindex $load_terms 0] getInst] getBBox]
  }
  set source_net [$driver_term getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set feed [odb::dbNet_create $block ${name}_delay_$stage]
    $feed setSigType CLOCK
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] ${name}_delay_${stage}_buf]
    [$delay findITerm A] connect $source_net
    [$delay findITerm X] connect $feed
    place_clock_cell $delay [to_micron [$box xMin]] [to_micron [$box yMin]] PLACED
    set source_net $feed
  }
  foreach term $load_terms {
    $term disconnect
    $term connect $source_net
  }
}

set ::clock_tree_built 1
read_sdc $::sdc_file
estimate_parasitics -placement
set latencies [branch_latencies $first_level]
set target 0
dict for {branch values} $latencies {
  set target [expr {max($target, [lindex $values 0])}]
}
dict for {branch values} $latencies {
  set stages [expr {int(round(($target - [lindex $values 0]) / $::clock_stage_delay))}]
  if {$stages > 0} {
    if {$branch in $first_level} {
      set head [$block findInst ${branch}_regs_buf]
      set output [$head findITerm X]
      set net [$output getNet]
      set loads [lmap term [$net getITerms] {expr {[$term getIoType] eq "INPUT" ? $term : [continue]}}]
      delay_chain $output $loads $stages ${branch}_regs
    } else {
      set clock_pin [[$block findInst $branch] findITerm CLK]
      delay_chain [driver_of [$clock_pin getNet]] [list $clock_pin] $stages [string map {. _ / _} $branch]
    }
  }
  puts [format "cts: %-32s mean %.3f ns (%.3f to %.3f, %d pins), %d stages added" \
    $branch {*}[lrange $values 0 3] $stages]
}
estimate_parasitics -placement
dict for {branch values} [branch_latencies $first_level] {
  puts [format "cts: %-32s mean %.3f ns (%.3f to %.3f, %d pins) after balance" $branch {*}$values]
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
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}
puts "cts: trunk rule on [llength $trunk_nets] nets: [lmap net $trunk_nets {$net getName}]"

# Long tree nets at double width
# The ratio unit's registers spread over most of the west region, so the tree builder
# left branch nets of up to 1,070 um. The farthest loads on them were the latest
# registers, the tree's worst slew (0.350 ns at slow) and a register clock pin at
# 159 ps at typical. Every other clock net with a load more than 400 um from its
# driver gets the trunk's width and spacing, which about halves its wire resistance.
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

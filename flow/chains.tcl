# Scan chains, stitched by location
# Chains 0 to 7 take the clk flops in eight bands of equal count from south to north,
# and chain 8 the apb_pclk flops. Within a band the order snakes through strips a few
# rows high. Each chain runs from its scan_in net to the B input of its scan_out AND
# gate, which the RTL connects to scan_in as a placeholder.
source [file join [file dirname [info script]] common.tcl]

load_stage place
set block [ord::get_db_block]

set clk_chains 8
set strip_height 15.12

# Clock root of a flop, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Net that a port reaches after its input buffer, if it has one
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Flops by domain
set domains [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "chains: [$inst getName] is clocked from '$root'"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [$box xMin] [$box yMin]]
}
puts "chains: [llength [dict get $domains clk]] clk flops,\
 [llength [dict get $domains apb_pclk]] apb_pclk flops"

# Snake order within a band
proc snake {flops strip} {
  set strips {}
  foreach flop $flops {
    dict lappend strips [expr {int([lindex $flop 2] / $strip)}] $flop
  }
  set order {}
  set forward 1
  foreach key [lsort -integer [dict keys $strips]] {
    set row [lsort -integer -index 1 [dict get $strips $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

# Chains in bands of equal count
set strip [micron $strip_height]
set chains {}
set by_height [lsort -integer -index 2 [dict get $domains clk]]
set count [llength $by_height]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [snake [lrange $by_height $first $last] $strip]
}
lappend chains [snake [dict get $domains apb_pclk] $strip]

# A chain must not end on a synchronizer's first stage, which would then feed a port.
proc is_first_stage {inst} {
  return [regexp {u_sync_[a-z_]+\.stage\[0\]} [$inst getName]]
}

# Stitch
set scan_enable [port_net scan_en]
set index 0
foreach flops $chains {
  set gate [$block findInst u_scan_out_and_$index]
  if {$gate eq "NULL"} {
    error "chains: no scan_out gate u_scan_out_and_$index"
  }
  set tail_pin [$gate findITerm B]
  set previous [$tail_pin getNet]
  set insts {}
  foreach flop $flops {
    lappend insts [lindex $flop 0]
  }
  for {set turn 0} {$turn < [llength $insts] && [is_first_stage [lindex $insts end]]} {incr turn} {
    set insts [linsert [lrange $insts 0 end-1] 0 [lindex $insts end]]
  }
  foreach inst $insts {
    set data [$inst findITerm SCD]
    set enable [$inst findITerm SCE]
    $data disconnect
    $data connect $previous
    $enable disconnect
    $enable connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      [$inst findITerm Q] connect $previous
    }
  }
  $tail_pin disconnect
  $tail_pin connect $previous
  puts "chains: chain $index has [llength $insts] flops, ends on [[lindex $insts end] getName]"
  incr index
}

save_stage chains

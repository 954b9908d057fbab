# Scan flops
# Flops are swapped before the power grid, because scan_replace crashes on IHP once
# the grid is built. The chains are stitched after placement.
source [file join [file dirname [info script]] common.tcl]

load_stage pins

proc count_flops {} {
  set plain 0
  set scan 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_dfrbp} $name]} {
      incr plain
    } elseif {[regexp {^sg13g2_sdfrbp} $name]} {
      incr scan
    }
  }
  return [list $plain $scan]
}

puts "scan: plain and scan flops before [count_flops]"
scan_replace
lassign [count_flops] plain scan
puts "scan: plain and scan flops after $plain $scan"
if {$plain != 0} {
  error "scan: $plain flops were not replaced"
}

save_stage scan

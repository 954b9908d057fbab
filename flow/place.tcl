# Global placement
# Timing-driven placement stays off, because it fails on IHP once scan flops are in.
source [file join [file dirname [info script]] common.tcl]

load_stage pdn
floorplan_regions
set block [ord::get_db_block]

# Port buffers
release_test_ports
buffer_ports
hold_test_ports
global_connect

# Rough pass for the pins
# It only needs to show where each port's logic lies, so it stops at 30% overflow.
global_placement -skip_io -density $::place_density -overflow 0.3

# Pins near their logic, on their own sides
pin_constraints
place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical \
  -min_distance 2

# Final pass
global_placement -density $::place_density

# Capture registers at their read data pins
# Each register that A_DOUT drives goes just outside the macro's halo, level with its
# pin, so that the read data nets stay within the view's 64 fF. Legalization spreads
# them along the rows there.
set halo [micron $::macro_halo]
set moved 0
dict for {key sram} [find_srams] {
  set box [$sram getBBox]
  set pins_down [expr {[$sram getOrient] eq "R0"}]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop eq $sram || ![[$flop getMaster] isSequential]} {
        continue
      }
      set height [[$flop getMaster] getHeight]
      set y [expr {$pins_down ? [$box yMin] - $halo - $height : [$box yMax] + $halo}]
      $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
}
puts "place: $moved capture registers moved to their read data pins"

# Lane registers into their channels
# The placer put some of a lane's registers in the other channel or the street, such
# as lane 2's request registers in channel N, which defeats the request stage and
# stretched their clock tree over 380 um. Each such register moves to the nearest
# point of its own channel.
set srams [find_srams]
set moved 0
foreach lane {1 2} {
  set upper [[dict get $srams "$lane 0"] getBBox]
  set lower [[dict get $srams "$lane 2"] getBBox]
  set east [[dict get $srams "$lane 1"] getBBox]
  set x_low [expr {[$upper xMin] - $halo}]
  set x_high [expr {[$east xMax] + $halo}]
  set y_low [expr {[$lower yMax] + $halo}]
  set y_high [expr {[$upper yMin] - $halo}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "u_lane$lane.*" [$inst getName]] || [$master isBlock] || ![$master isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set new_x [expr {max($x_low, min($x, $x_high - $width))}]
    set new_y [expr {max($y_low, min($y, $y_high - $height))}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr moved
    }
  }
}
puts "place: $moved lane registers moved into their channels"

save_stage place

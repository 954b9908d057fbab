# SRAM quads, halos and row cuts
source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_site [find_site]
set site_width [$core_site getWidth]
set row_height [$core_site getHeight]

proc snap {value origin pitch direction} {
  set steps [expr {double($value - $origin) / $pitch}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  return [expr {$origin + int($steps) * $pitch}]
}

set srams [find_srams]
set master [[dict get $srams "1 0"] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Columns
# The width that the quads leave is shared between the west and east regions in the
# proportion west_share, from the areas of the units that each region holds.
set street [micron $::macro_street]
set spare [expr {[$core xMax] - [$core xMin] - 2 * $width - $street}]
set west_x [snap [expr {[$core xMin] + $spare * $::west_share}] [$core xMin] $site_width down]
set east_x [snap [expr {$west_x + $width + $street}] [$core xMin] $site_width up]

# Rows, from north to south
# R0 macros have their pins on the bottom edge and MX macros on the top, so each
# quad's two rows face each other across its channel. The north quad is flush with the
# core's north edge (less than a row below it), the south quad with the south edge.
set spine [micron $::macro_spine]
set core_height [expr {[$core yMax] - [$core yMin]}]
set channel [expr {($core_height - 4 * $height - $spine) / 2}]
set north_top [snap [expr {[$core yMax] - $height}] [$core yMin] $row_height down]
set north_bottom [snap [expr {$north_top - $channel - $height}] [$core yMin] $row_height up]
set south_bottom [$core yMin]
set south_top [snap [expr {$south_bottom + $height + $channel}] [$core yMin] $row_height down]

set rows [dict create \
  "1 0" [list $west_x $north_top R0] \
  "1 1" [list $east_x $north_top R0] \
  "1 2" [list $west_x $north_bottom MX] \
  "1 3" [list $east_x $north_bottom MX] \
  "2 0" [list $west_x $south_top R0] \
  "2 1" [list $east_x $south_top R0] \
  "2 2" [list $west_x $south_bottom MX] \
  "2 3" [list $east_x $south_bottom MX]]

# Placement
# setLocation puts the origin, and an MX macro's outline then lies below it, so the
# outline's lower-left corner is moved onto the target afterwards.
dict for {key inst} $srams {
  lassign [dict get $rows $key] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-26s %s at (%.2f, %.2f)" [$inst getName] $orient \
    [to_micron [$box xMin]] [to_micron [$box yMin]]]
}

# Halos and placement blockages
set halo [micron $::macro_halo]
dict for {key inst} $srams {
  set box [$inst getBBox]
  odb::dbBox_create $inst $halo $halo $halo $halo
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Spine
# The spine between the quads' backs is kept for the clock trunk by a hard blockage,
# because a cell there whose net crosses a macro row must detour through the spine's
# ends. The street stays open, and a 20 um gap over the middle of each macro column
# takes a trunk repeater.
set spine_low [expr {[[[dict get $srams "2 0"] getBBox] yMax] + $halo}]
set spine_high [expr {[[[dict get $srams "1 2"] getBBox] yMin] - $halo}]
set gap [micron 10]
foreach column {0 1} {
  set box [[dict get $srams "1 $column"] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] $spine_low [expr {$middle - $gap}] $spine_high
  odb::dbBlockage_create $block [expr {$middle + $gap}] $spine_low [expr {[$box xMax] + $halo}] $spine_high
}

# Street beside the macro rows
# The street is the only way north and south across a macro row below Metal5. Cells
# placed in it beside the macros took its tracks, and routed nets there detoured to
# over 400 fF. A hard blockage keeps it for wires, while the crossings with the spine
# and the channels stay open.
foreach lane {1 2} {
  foreach row {{0 1} {2 3}} {
    lassign $row west_bank east_bank
    set west_box [[dict get $srams "$lane $west_bank"] getBBox]
    set east_box [[dict get $srams "$lane $east_bank"] getBBox]
    odb::dbBlockage_create $block [expr {[$west_box xMax] + $halo}] [$west_box yMin] \
      [expr {[$east_box xMin] - $halo}] [$west_box yMax]
  }
}

# Rows under macros and halos
# IHP needs no well taps, so cutting the rows is all that the tap step does here.
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo

puts [format "macros: channels %.2f and %.2f um, spine %.2f um, street %.2f um" \
  [to_micron [expr {$north_top - $north_bottom - $height}]] \
  [to_micron [expr {$south_top - $south_bottom - $height}]] \
  [to_micron [expr {$north_bottom - $south_top - $height}]] \
  [to_micron [expr {$east_x - $west_x - $width}]]]

save_stage macros

# Floorplan: core from the synthesized area
source [file join [file dirname [info script]] common.tcl]

foreach lef $::lefs {
  read_lef $lef
}
read_libraries
read_verilog $::out_dir/synth.v
link_design $::design
read_sdc $::sdc_file

# Synthesis buffers
remove_buffers

# Projected final area
# Every flop is costed as its scan twin (sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1),
# since scan replacement comes after the core is sized.
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_dfrbp} [$master getName]]} {
    set twin [$db findMaster sg13g2_s[string range [$master getName] 7 end]]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set twin_area [expr {[to_micron [$twin getWidth]] * [to_micron [$twin getHeight]]}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flops
  }
}
set final_cell_area [expr {($cell_area + $scan_area) * (1.0 + $::cell_growth)}]
set core_area [expr {($final_cell_area + $macro_area) / $::target_utilization}]

# Core outline
# Width on the site grid, height on the row grid, both rounded up.
set core_site [find_site]
set site_width [to_micron [$core_site getWidth]]
set row_height [to_micron [$core_site getHeight]]
set core_width [expr {ceil(sqrt($core_area * $::aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $::aspect_ratio / $row_height) * $row_height}]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
}

set sram [$db findMaster $::sram_master]
set quad_width [expr {2 * [to_micron [$sram getWidth]] + $::macro_street}]
set quad_stack [expr {4 * [to_micron [$sram getHeight]] + $::macro_spine}]
if {$core_width < $quad_width || $core_height < $quad_stack} {
  error "core $core_width x $core_height cannot hold the quads ($quad_width x $quad_stack)"
}

set report [open $::out_dir/floorplan_size.txt w]
puts $report [format "synthesized cell area %.0f um2, %d flops, scan adds %.0f um2" \
  $cell_area $flops $scan_area]
puts $report [format "projected final cell area %.0f um2 (+%.0f%%)" \
  $final_cell_area [expr {100 * $::cell_growth}]]
puts $report [format "macro area %.0f um2" $macro_area]
puts $report [format "core %.2f x %.2f um at %.0f%% projected utilization" \
  $core_width $core_height \
  [expr {100 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "west and east regions %.1f and %.1f um wide, channels and spine %.1f um high" \
  [expr {($core_width - $quad_width) * $::west_share}] [expr {($core_width - $quad_width) * (1 - $::west_share)}] \
  [expr {$core_height - $quad_stack + $::macro_spine}]]
close $report
puts [exec cat $::out_dir/floorplan_size.txt]

set margin_x $::core_margin_x
set margin_y $::core_margin_y
initialize_floorplan -site $::site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# Routing tracks
# The platform's tracks miss the cells' grid. Metal1 to Metal5 get 0.48 um in x and
# 0.42 um in y, which match the site width and the row height (9 tracks).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage floorplan

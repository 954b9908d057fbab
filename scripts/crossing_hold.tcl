# Worst hold paths across the clocks in shift, where the crossings are timed, at fast
# Run: make crossing-hold, or CROSSING_DB=... CROSSING_SPEF=... openroad -no_init -exit scripts/crossing_hold.tcl
# A report for the integration notes, not a check: it times the final database on a
# sign-off run's fast extraction with the shift constraints and their derates, and
# prints the worst hold path from apb_pclk to clk and from clk to apb_pclk.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting CROSSING_DB build/rainy_avg/eco2.odb]
set spef [setting CROSSING_SPEF build/signoff/rainy_avg/parasitics/fast_1p32V_m40C.spef]
set sdc [setting CROSSING_SDC constraints/rainy_avg_shift.sdc]
set platform [setting PLATFORM_DIR build/platform/ihp-sg13g2]
set out_dir [setting CROSSING_DIR build/checks]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/${sram}_fast_1p32V_m55C.lib]

set lines {}
proc say {line} {
  puts $line
  lappend ::lines $line
}
proc finish {status} {
  file mkdir $::out_dir
  set file [open $::out_dir/crossing_hold.rpt w]
  puts $file [join $::lines "\n"]
  close $file
  exit $status
}
foreach file [concat $libraries [list $database $spef $sdc]] {
  if {![file exists $file]} {
    say "FAIL crossing_hold: no $file"
    finish 1
  }
}
say "NOTE crossing_hold database $database, parasitics $spef, constraints $sdc"

suppress_message STA 1212
foreach lib $libraries {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

foreach {launch capture} {apb_pclk clk clk apb_pclk} {
  set paths [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    say "FAIL crossing_hold: no hold path from $launch to $capture"
    finish 1
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  say [format "hold shift fast %s to %s: %.3f ns, from %s to %s" $launch $capture \
    [get_property $path slack] [string map {\\ {}} $start] [string map {\\ {}} $end]]
}
finish 0

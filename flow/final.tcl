# Fill, supplies and the hand-off views
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners drt
set reports $::out_dir/reports
file mkdir $reports

# Plain fill only, since the kit's decap cells break M1.b
filler_placement $::plain_fill_cells
global_connect
check_placement -verbose

# Views
# The database and the DEF are written ahead of extraction, which drops the router's
# patches.
write_db $::out_dir/final.odb
write_def $::out_dir/final.def
write_verilog -remove_cells $::plain_fill_cells $::out_dir/final.v

# Extracted timing
extract_corners final
read_sdc $::sdc_file
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow \
  -fields {slew capacitance fanout} > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast \
  > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -setup -scenes slow > $reports/final_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/final_skew.rpt
report_clock_latency -scenes slow >> $reports/final_skew.rpt
report_clock_slew $reports/final_clock_slew.rpt
report_stage final "router violations [route_violations $reports/drt_violations.rpt]"
foreach corner {slow fast} {
  set out [open $reports/final_summary.rpt a]
  puts $out "\nclock latency at the $corner corner"
  close $out
  report_clock_latency -clocks clk -scenes $corner >> $reports/final_summary.rpt
}

# Hand-off views of the final layout for one corner
source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set views $::out_dir/handoff
file mkdir $views

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C
set sram_corner [string map {m40C m55C} $corner]
foreach lib [list \
  $::platform_dir/lib/sg13g2_stdcell_${corner}.lib \
  $::platform_dir/lib/${::sram_master}_${sram_corner}.lib] {
  read_liberty $lib
}
read_db $::out_dir/eco.odb
source $::platform_dir/setRC.tcl

# Parasitics of this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $views/${::design}_${corner}.spef

# Timing view from the functional constraints with the tree built
# The driving cells are taken off before the view is written, because the timing
# model would count the port driver into every arc.
set ::clock_tree_built 1
read_sdc $::sdc_file
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
write_timing_model -library_name ${::design}_${corner} $views/${::design}_${corner}.lib

# Corner-independent views, written once from the slow session
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $views/${::design}.lef
  write_verilog $views/${::design}.v
  write_sdc $views/${::design}_func.sdc
}

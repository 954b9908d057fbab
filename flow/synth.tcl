# Synthesis of rainy_avg with fine-grain clock gates
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set scripts $::env(FLOW_HOME)/scripts
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set clock_period_ps $::env(CLOCK_PERIOD_PS)

# ABC may not pick the clock gates, the drive-2 reset flop or the bus keeper
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

# Kit cells and the SRAM as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib $sram_lib
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses $slow_lib

# RTL
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $design \
  -G DIV_BITS=$::env(DIV_BITS) {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# Instantiated kit cells stay
setattr -set keep 1 t:sg13g2_slgcp_1 t:sg13g2_and2_1 t:RM_IHPSG13_1P_*

# Coarse and fine synthesis, flat
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $design -run :fine -extra-map $adder_map
synth -top $design -run fine: -extra-map $adder_map
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Test enable of the root gates
# Every root clock gate in the RTL has its SCE on test_mode | scan_en. Take that net
# from the gates by query, and stop if any of them disagrees.
set root_gates [tee -q -s result.string select -list $design/u_cg_* $design/t:sg13g2_slgcp_1 %i]
if {[llength $root_gates] == 0} {
  error "synth: no root clock gate (u_cg_*) found"
}
set test_enable {}
foreach gate $root_gates {
  set net [string trim [tee -q -s result.string select -list $gate {%ci1:+sg13g2_slgcp_1[SCE]} w:* %i]]
  if {[llength $net] != 1 || ($test_enable ne {} && $net ne $test_enable)} {
    error "synth: $gate has test enable '$net', expected one net shared by all root gates"
  }
  set test_enable $net
}
set test_enable [lindex [split $test_enable /] end]
puts "synth: [llength $root_gates] root clock gates, test enable $test_enable"

# Fine-grain clock gates
# Yosys leaves the new gates' SCE open. Each is tied to the root gates' test enable,
# because scan shift must pass every gate.
select -set old_gates $design/t:sg13g2_slgcp_1
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
set new_gates [tee -q -s result.string select -list $design/t:sg13g2_slgcp_1 @old_gates %d]
yosys cd $design
foreach gate $new_gates {
  connect -port [lindex [split $gate /] end] SCE $test_enable
}
yosys cd ..
puts "synth: [llength $new_gates] fine-grain clock gates"
select -clear

# Latches and flops
techmap -map $platform/cells_latch.v
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

# Logic mapping
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script $scripts/abc_area.script -liberty $slow_lib {*}$dont_use -constr $constraints -D $clock_period_ps

# Clean netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Cell counts, buffers and ties aside
proc count {pattern} {
  return [llength [tee -q -s result.string select -list $::design/$pattern]]
}
set all [count t:*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set macros [count t:RM_IHPSG13_*]
set counts [open $out/synth_cells.txt w]
puts $counts "logic cells [expr {$all - $buffers - $ties - $macros}]"
puts $counts "flops [count t:sg13g2_dfrbp*]"
puts $counts "clock gates [count t:sg13g2_slgcp_1]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "macros $macros"
close $counts
puts "synth: [join [split [string trim [exec cat $out/synth_cells.txt]] \n] {, }]"

# Reports
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Flow settings by stage

# Kit
set ::platform_dir $::env(PLATFORM_DIR)
set ::site CoreSite
set ::sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::lefs [list \
  $::platform_dir/lef/sg13g2_tech.lef \
  $::platform_dir/lef/sg13g2_stdcell.lef \
  $::platform_dir/lef/$::sram_master.lef]
set ::slow_libs [list \
  $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::platform_dir/lib/${::sram_master}_slow_1p08V_125C.lib]
set ::dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set ::fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}

# Floorplan
# Final cell area is taken as the synthesized area with scan flops plus cell_growth for
# the clock tree and repair. The core holds that and the macros at target_utilization.
# The eighth pass grew 758,476 um2 of synthesized and scan cells to 907,033 um2 in the
# final layout, and 865,159 um2 of them were there once placement was repaired.
set ::target_utilization 0.52
set ::cell_growth 0.196
set ::placed_cell_growth 0.048
# The final layout must land within a point of the target. A repaired placement is
# judged with the growth still to come, which the hold repair can move, so it gets half
# a point more.
set ::utilization_tolerance 0.01
set ::placed_utilization_tolerance 0.015
set ::aspect_ratio 1.5
# Margins are whole sites across and whole rows up, so that the core is not trimmed.
set ::core_margin_x 10.08
set ::core_margin_y 11.34
set ::min_signal_layer Metal2
set ::max_signal_layer Metal5

# Macros
set ::macro_street 40.0
# The west region holds the input gate and the ratio unit, about 430,000 um2 of
# repaired cells, and the east region the readout, register file and crossings, about
# 120,000 um2 (second pass). With equal regions the west was full and the ratio unit
# spread over both channels and the east region, so the west takes 70% of the width
# that the quads leave.
set ::west_share 0.70
set ::macro_spine 30.24
set ::macro_halo 4.0

# Pins
set ::pin_layer_horizontal Metal3
set ::pin_layer_vertical Metal2

# Power grid
set ::rail_width 0.44
set ::metal5_width 1.2
set ::metal5_pitch 30.24
set ::topmetal1_width 2.2
set ::topmetal1_spacing 2.0
set ::topmetal1_pitch 100.8

# Placement
set ::place_density 0.55

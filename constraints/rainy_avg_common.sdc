# Rainy-AVG constraints shared by both modes, sourced after the clocks and case analysis

# Clock uncertainty
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Long-life derates
# The late cell derate is 5% on-chip variation plus 6% end-of-life slowdown, at
# every corner. The SRAM has slow, typical and fast views and needs nothing extra.
set_timing_derate -late -cell_delay 1.11
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Transition and fanout
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.35 [get_clocks {clk apb_pclk}]
set_max_fanout 8 [current_design]

# Resets
# Each reset port is clocked in its own domain with no outside delay, so that the
# maximum delay below bounds the whole path from the port. In func the ports reach
# only their reset synchronizers. In shift test_mode bypasses those, and each port
# reaches every reset pin of its domain and the other domain's reset-seen
# synchronizer.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock apb_pclk 0.0 [get_ports apb_presetn]

# rst_n is asserted asynchronously, so it gets one clk period and no hold or removal check
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_presetn is asserted asynchronously, so it gets one clk period and no hold or removal check
set_max_delay 8.695 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# Crossings between clk and apb_pclk
# Each crossing is bounded by one clk period from its launching register to the
# first synchronizer stage, or to the capture registers that a synchronizer
# qualifies. Clock groups would remove the bound, so they are not used. The hold
# exceptions are in the functional constraints only, because in shift both clocks
# run from one source in phase and the crossings get an ordinary hold check.
set cfg_request [get_pins {u_cfg_sync.request$*/CLK}]
set cfg_request_sync [get_pins {u_cfg_sync.u_sync_request.stage[0]*/D}]
set cfg_acknowledge [get_pins {u_cfg_sync.acknowledge$*/CLK}]
set cfg_acknowledge_sync [get_pins {u_cfg_sync.u_sync_acknowledge.stage[0]*/D}]
set status_request [get_pins {u_status_sync.request$*/CLK}]
set status_request_sync [get_pins {u_status_sync.u_sync_request.stage[0]*/D}]
set status_acknowledge [get_pins {u_status_sync.acknowledge$*/CLK}]
set status_acknowledge_sync [get_pins {u_status_sync.u_sync_acknowledge.stage[0]*/D}]
set engine_reset [get_pins {u_reset_sync_engine.stage[1]*/CLK}]
set engine_reset_sync [get_pins {u_cfg_sync.u_sync_engine_reset.stage[0]*/D}]
set apb_reset [get_pins {u_reset_sync_apb.stage[1]*/CLK}]
set apb_reset_sync [get_pins {u_cfg_sync.u_sync_apb_reset.stage[0]*/D}]
set command_copy [get_pins {u_cfg_sync.command_*/CLK}]
set command_staging [get_pins {u_cfg_sync.staged_*/D}]
set status_holding [get_pins {u_status_sync.holding_*/CLK}]
set status_snapshot [get_pins {u_status_sync.snapshot_state*/D u_status_sync.snapshot_aligned*/D u_status_sync.snapshot_align_errors*/D u_status_sync.snapshot_low_ref_bins*/D u_status_sync.snapshot_rejected*/D}]

# Command request toggle from apb_pclk into its three-stage clk synchronizer
set_max_delay 8.695 -ignore_clock_latency -from $cfg_request -to $cfg_request_sync

# Command acknowledge toggle from clk into its apb_pclk synchronizer
set_max_delay 8.695 -ignore_clock_latency -from $cfg_acknowledge -to $cfg_acknowledge_sync

# Status request from clk into its apb_pclk synchronizer
set_max_delay 8.695 -ignore_clock_latency -from $status_request -to $status_request_sync

# Status acknowledge from apb_pclk into its clk synchronizer
set_max_delay 8.695 -ignore_clock_latency -from $status_acknowledge -to $status_acknowledge_sync

# Released engine reset into its apb_pclk synchronizer
set_max_delay 8.695 -ignore_clock_latency -from $engine_reset -to $engine_reset_sync

# Released APB reset into its clk synchronizer
set_max_delay 8.695 -ignore_clock_latency -from $apb_reset -to $apb_reset_sync

# Command copy into the clk staging registers, which load only on a new synchronized request, while the copy has no reset and loads only at an accepted command
set_max_delay 8.695 -ignore_clock_latency -from $command_copy -to $command_staging

# Status holding register into the apb_pclk snapshot registers, which load only on a synchronized request, while the holding register has no reset and loads only as request rises
set_max_delay 8.695 -ignore_clock_latency -from $status_holding -to $status_snapshot

# Rainy-AVG functional mode

# Clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]

# scan_en is held low in functional operation, so every scan flop takes D
set_case_analysis 0 [get_ports scan_en]

# test_mode is held low in functional operation, so the clock gates follow their enables, the reset synchronizers are in use and scan_out stays 0
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rainy_avg_common.sdc]

# Crossings without a hold check
# In functional operation clk and apb_pclk are asynchronous, so no crossing has a
# hold relation. Each keeps its maximum delay from the shared constraints.

# Command request toggle, asynchronous to its synchronizer
set_false_path -hold -from $cfg_request -to $cfg_request_sync

# Command acknowledge toggle, asynchronous to its synchronizer
set_false_path -hold -from $cfg_acknowledge -to $cfg_acknowledge_sync

# Status request, asynchronous to its synchronizer
set_false_path -hold -from $status_request -to $status_request_sync

# Status acknowledge, asynchronous to its synchronizer
set_false_path -hold -from $status_acknowledge -to $status_acknowledge_sync

# Released engine reset, asynchronous to its apb_pclk synchronizer
set_false_path -hold -from $engine_reset -to $engine_reset_sync

# Released APB reset, asynchronous to its clk synchronizer
set_false_path -hold -from $apb_reset -to $apb_reset_sync

# Command copy, still from its load until the staging registers take it
set_false_path -hold -from $command_copy -to $command_staging

# Status holding register, still from its load until the snapshot registers take it
set_false_path -hold -from $status_holding -to $status_snapshot

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Receiver streams
set receiver_inputs [get_ports {rx_*_tdata* rx_*_tuser* rx_*_tvalid}]
set_input_delay {*}$clk_outside -max 3.5 $receiver_inputs
set_input_delay {*}$clk_outside -min 0.0 $receiver_inputs
set_output_delay {*}$clk_outside -max 3.5 [get_ports rx_*_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports rx_*_tready]

# Result stream
set result_outputs [get_ports {res_tdata* res_tlast res_tvalid}]
set_input_delay {*}$clk_outside -max 3.9 [get_ports res_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports res_tready]
set_output_delay {*}$clk_outside -max 3.9 $result_outputs
set_output_delay {*}$clk_outside -min 0.0 $result_outputs

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test ports
# Chains 0 to 7 hold clk registers and chain 8 the apb_pclk registers. scan_en
# and test_mode reach both domains.
set test_inputs [get_ports {scan_en test_mode}]
set clk_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 10.0 $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_input_delay {*}$apb_outside -max 10.0 -add_delay $test_inputs
set_input_delay {*}$apb_outside -min 0.0 -add_delay $test_inputs
set_input_delay {*}$clk_outside -max 10.0 $clk_chain_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_chain_inputs
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$clk_outside -max 10.0 $clk_chain_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_chain_outputs
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# Rainy-AVG scan mode at 25 MHz

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]

# test_mode is held high in scan, so the clock gates pass every edge, the resets come straight from their ports and scan_out follows the chains
# scan_en is left free, so one set of constraints times both shift and capture
set_case_analysis 1 [get_ports test_mode]

# The crossings between the clocks keep their hold check here, because the tester
# runs both clocks from one source and in phase
source [file join [file dirname [info script]] rainy_avg_common.sdc]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Receiver and result streams
set clk_inputs [get_ports {rx_*_tdata* rx_*_tuser* rx_*_tvalid res_tready}]
set clk_outputs [get_ports {rx_*_tready res_tdata* res_tlast res_tvalid}]
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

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

set constraints [file dirname [file normalize [info script]]]

# clocks, both from the tester at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.21 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 0.04 [get_clocks {core_clk fabric_clk}]

# scan shift
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the tester owns the core reset, past the synchronizer, and the scan outputs
set_case_analysis 1 [get_ports test_mode]

source $constraints/afb_common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core domain ports and chains 0 to 6
set core_inputs [get_ports {aes_line* madi* rtr_req_valid rtr_req_channel* rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {rtr_rsp_valid rtr_rsp_sample* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# fabric domain ports and chain 7
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fabric_n scan_in[7]}]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq scan_out[7]}]
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# clock crossings
# Fabric to core: xreq into u_regs.u_request_sync with its held fields. No chain crosses
# clocks, so shift keeps the functional bound of one core period.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the two tester clocks are not aligned, so the crossing has no hold relation
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# core to fabric: xack, core_alive and irq_core into the afb_sync stages of u_bridge, and xrdata
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# the two tester clocks are not aligned, so the crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

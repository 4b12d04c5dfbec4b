set constraints [file dirname [file normalize [info script]]]

# clocks
create_clock -name core_clk -period 7.142 [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.04 [get_clocks {core_clk fabric_clk}]

# functional mode
# scan enable low outside the tester
set_case_analysis 0 [get_ports scan_en]
# test mode low outside the tester, so the reset synchronizer is in use and scan_out is low
set_case_analysis 0 [get_ports test_mode]
# scan data is ignored while scan_en is low
set_case_analysis 0 [get_ports scan_in*]

source $constraints/afb_common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# west: line and symbol inputs, retimed by the pad-side neighbor
set_input_delay {*}$core -max 2.5 [get_ports aes_line*]
set_input_delay {*}$core -min 0.0 [get_ports aes_line*]
set_input_delay {*}$core -max 2.9 [get_ports madi*]
set_input_delay {*}$core -min 0.0 [get_ports madi*]

# east: router read port
set_input_delay {*}$core -max 3.2 [get_ports {rtr_req_valid rtr_req_channel*}]
set_input_delay {*}$core -min 0.0 [get_ports {rtr_req_valid rtr_req_channel*}]
set_output_delay {*}$core -max 3.6 [get_ports {rtr_rsp_valid rtr_rsp_sample*}]
set_output_delay {*}$core -min 0.0 [get_ports {rtr_rsp_valid rtr_rsp_sample*}]

# north: ahb slave, and the fabric reset whose release the bus fabric times
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fabric_n}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# core reset
# rst_core_n comes unsynchronized and reaches only the two stages of u_core_reset_sync,
# which absorb its release. One core period bounds its wire to both.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_core_n]
# an asynchronous reset input has no hold relation
set_false_path -hold -from [get_ports rst_core_n]

# clock crossings
# Fabric to core: the request level xreq enters u_regs.u_request_sync, and the fields it
# qualifies (xaddr, xwrite, xwdata) are held meanwhile. One core period keeps them ahead of it.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Core to fabric: xack, core_alive and irq_core enter the afb_sync stages of u_bridge, and xrdata
# is held until xack is seen. The core period is used, which is tighter than the fabric one.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# the clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

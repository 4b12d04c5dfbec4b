set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out build/lane/standalone
if {[info exists ::env(OUT_DIR)]} {
  set out $::env(OUT_DIR)
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out/afb_lane.v
link_design afb_lane

# ideal clock, no wire load
create_clock -name core_clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_timing_derate -late 1.05

# neighbors drive from flops and take the outputs into flops
set_input_delay 0.5 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 0.5 -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# context loop: the resident context back to itself, then anything into it
report_checks -path_delay max -from [get_cells loop_ctx*] -to [get_cells loop_ctx*] -fields {fanout cap slew} -digits 3
report_checks -path_delay max -to [get_cells loop_ctx*] -digits 3

# every register and macro pin
report_checks -path_delay max -from [all_registers] -to [all_registers] -format end -group_path_count 10 -endpoint_path_count 1 -digits 3
report_checks -path_delay max -digits 3
report_wns -digits 3
report_tns -digits 3

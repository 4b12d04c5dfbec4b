source $::env(AFB_HOME)/constraints/afb_func.sdc

# The flow leaves the test ports live, so that shift paths get hold repair. Each gets a
# quarter of the core period on its chain's clock; the two static enables count as core inputs.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set core_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core -max 1.785 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 1.785 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$fabric -max 1.785 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1.785 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# scan_en and test_mode change only while the tester runs both clocks at 25 MHz, and sign-off
# holds them constant in both modes (case analysis), so their setup paths are never timed
# there. Here they get 20 ns, half the test period, instead of a core or crossing budget at
# 140 MHz, which had repair spend buffers on them and the route ECO report the crossing group
# (scan_en to the bridge's scan enables) at -1.12 ns. Hold stays as it is.
set_max_delay 20.0 -from [get_ports {scan_en test_mode}]

# In shift mode the tester drives rst_core_n straight to the synchronizer's stages, and sign-off
# checks their removal against an input delay of 0. The functional constraints have no hold
# relation on it, so it is put back here for hold repair.
unset_path_exceptions -hold -from [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

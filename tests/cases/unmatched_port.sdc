# The flow constraints with a budget on a port that does not exist (aes_lines for aes_line).
# check_placed.tcl must fail on it.
source $::env(AFB_HOME)/flow/afb/afb.sdc
set_input_delay -clock core_clk -max 2.5 [get_ports aes_lines*]

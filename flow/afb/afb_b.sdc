source $::env(AFB_HOME)/flow/afb/afb.sdc

# B stepping: more hold uncertainty and a tighter transition limit
set_clock_uncertainty -hold 0.06 [get_clocks {core_clk fabric_clk}]
set_max_transition 0.9 [current_design]

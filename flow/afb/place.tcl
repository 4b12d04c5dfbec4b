source $::env(AFB_HOME)/flow/afb/setup.tcl
source $::env(AFB_HOME)/flow/afb/scan.tcl
source $::env(AFB_HOME)/flow/afb/spares.tcl

# read-data registers at their SRAM pins, the spare-cell groups (whose flip-flops the chains
# take in), then chains in placed order
afb_place_read_registers
afb_spare_groups
afb_scan_stitch

# supplies of the cells added since the grid
global_connect
estimate_parasitics -placement

# timing after global placement: setup binds at the slow corner, hold at the fast one
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout slew cap input_pins} -format full_clock_expanded > $::env(REPORTS_DIR)/3_3_place_gp_setup.rpt

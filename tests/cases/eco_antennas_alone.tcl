# The ECOs' antenna loop (afb_eco_antennas in flow/afb/eco_common.tcl) alone, on a routed database:
# the PRE_FILLCELL_TCL of the flow variant ant that `make eco-antennas-alone` runs. AFB_TEST_PASSES
# sets the number of passes, AFB_TEST_FIRST_BESIDE the first pass that puts new diodes beside their
# gates. The count left is written by afb_eco_antenna_record, as the ECOs do, and the session ends
# before the fill cells.
source $::env(AFB_HOME)/flow/afb/setup.tcl
source $::env(AFB_HOME)/flow/afb/fastroute.tcl
source $::env(AFB_HOME)/flow/afb/eco_common.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
set ::env(AFB_ECO_ANTENNA_PASSES) $::env(AFB_TEST_PASSES)
afb_eco_antennas $route_args $::env(AFB_TEST_FIRST_BESIDE)
afb_eco_antenna_record
write_db $::env(RESULTS_DIR)/5_2_antennas.odb
exit

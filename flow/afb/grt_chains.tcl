# After the global route's own repair (POST_GLOBAL_ROUTE_TCL): setup repair strings chains of
# rebuffer cells here too (see flow/afb/cts.tcl). They go, and hold and setup are repaired
# again without new buffering, on global-route parasitics, with the changed nets routed
# incrementally as the stage's own repair does.
source $::env(AFB_HOME)/flow/afb/setup.tcl

global_route -start_incremental
set removed [afb_remove_buffer_chains rebuffer 4]
global_route -end_incremental
if {$removed} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper -hold
  repair_timing_helper -setup -skip_buffering
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

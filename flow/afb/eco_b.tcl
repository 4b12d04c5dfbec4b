# B stepping: hold and transition ECO on A's routed database (PRE_FILLCELL_TCL of the flow
# variant b, whose 5_2_route.odb is a copy of A's 6_final.odb).
#
# B raises the hold uncertainty to 60 ps and lowers the maximum transition to 0.9 ns. The clock
# tree, the macros, the pins and the power grid stay as they are. Standard cells may be added,
# resized and moved; every cell that was there before is locked while the new and resized ones
# are legalized, and only the nets whose pins changed are routed again.

source $::env(AFB_HOME)/flow/afb/setup.tcl
source $::env(AFB_HOME)/flow/afb/fastroute.tcl

set ::afb_eco_spef $::env(RESULTS_DIR)/5_2_eco.spef
source $::env(AFB_HOME)/flow/afb/eco_common.tcl

set rounds [expr {[info exists ::env(AFB_B_ECO_ROUNDS)] ? $::env(AFB_B_ECO_ROUNDS) : 3}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }

# A's filler goes, so that new cells find room; the fill step puts it back
remove_fillers
write_db $::env(RESULTS_DIR)/5_2_start.odb

set ::clock_tree_built 1
read_sdc $::env(AFB_HOME)/flow/afb/afb_b.sdc
set_propagated_clock [all_clocks]

# the tree's nets are kept out of every repair
set tree_nets 0
foreach net [[afb_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr tree_nets
  }
}
puts "eco b: $tree_nets clock nets kept"

afb_eco_extract $::env(RESULTS_DIR)/5_2_start.odb
afb_eco_report "A as routed, B's constraints"

# A hold margin of 20 ps above the 60 ps uncertainty: A's sign-off read its worst hold 9 ps
# below the route ECO's figure.
set ::env(HOLD_SLACK_MARGIN) [expr {[info exists ::env(AFB_B_HOLD_MARGIN)] ? $::env(AFB_B_HOLD_MARGIN) : 0.02}]
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10

for {set round 1} {$round <= $rounds} {incr round} {
  set before [afb_eco_snapshot]
  global_route -start_incremental -allow_congestion
  # 10% under B's 0.9 ns limit
  afb_eco_slew_nets 0.81
  repair_design_helper
  repair_timing_helper -hold
  if {[sta::worst_slack -max] < 0} {
    repair_timing_helper -setup -skip_buffering
  }
  afb_eco_legalize $before
  set touched [afb_eco_touched $before]
  puts "eco b round $round: [llength $touched] nets to route again"
  if {![llength $touched]} {
    global_route -end_incremental
    break
  }
  afb_eco_route $touched $route_args
  write_db $::env(RESULTS_DIR)/5_2_eco.odb
  afb_eco_extract $::env(RESULTS_DIR)/5_2_eco.odb
  afb_eco_report "round $round"
}

foreach net [[afb_block] getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
if {![design_is_routed]} {
  error "eco b: the design has unrouted nets"
}

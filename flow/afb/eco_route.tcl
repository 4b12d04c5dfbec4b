# Repair on extracted parasitics, after detailed routing and before the filler (PRE_FILLCELL_TCL).
#
# The flow repairs timing and slew against estimated wires until global routing. The routed
# wires carry more load than those estimates, so this stage extracts the routed design with the
# kit's OpenRCX rules (the rules sign-off extracts with), reads the result at every corner, and
# repairs slew, capacitance, setup and hold on it. Cells that were there before stay where they
# are; new and resized cells are legalized around them, the nets whose pins changed lose their
# wires, and those nets alone are routed again, globally and then in detail.
#
# Rounds: AFB_ECO_ROUNDS (default 6). A round that leaves nothing to repair ends the loop, and the
# stage fails if its own view still shows a violation at the end.

source $::env(AFB_HOME)/flow/afb/setup.tcl

set ::afb_eco_rounds [expr {[info exists ::env(AFB_ECO_ROUNDS)] ? $::env(AFB_ECO_ROUNDS) : 6}]
set ::afb_eco_spef $::env(RESULTS_DIR)/5_2_eco.spef
# nets that the repairs make or change get placement estimates, the others keep the SPEF
set ::afb_eco_estimate 1
# a clock net that an antenna pass takes over the fanout limit of 8 gets a second driver in that
# pass (afb_eco_clock_fanout in flow/afb/eco_common.tcl)
set ::afb_eco_clock_split 1
set ::afb_sram_pin_slew [expr {[info exists ::env(AFB_SRAM_PIN_SLEW)] ? $::env(AFB_SRAM_PIN_SLEW) : 0.5}]
set ::afb_clock_sink_slew [expr {[info exists ::env(AFB_CLOCK_SINK_SLEW)] ? $::env(AFB_CLOCK_SINK_SLEW) : 0.17}]
set ::afb_net_slew [expr {[info exists ::env(AFB_NET_SLEW)] ? $::env(AFB_NET_SLEW) : 1.08}]

# the same routing limits as the route stage
source $::env(AFB_HOME)/flow/afb/route_layers.tcl
source $::env(AFB_HOME)/flow/afb/eco_common.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }

# the flow's constraints as they stand, with port budgets that follow the built tree
set ::clock_tree_built 1
read_sdc $::env(AFB_HOME)/flow/afb/afb.sdc
set_propagated_clock [all_clocks]
# a clock net that global route's antenna repair took over the fanout limit loses its diodes and
# its wire before the extraction, which then reads the database as the rounds start from
if {[afb_eco_clock_diodes 8]} {
  write_db $::env(RESULTS_DIR)/5_2_eco.odb
  afb_eco_extract $::env(RESULTS_DIR)/5_2_eco.odb
} else {
  afb_eco_extract $::env(RESULTS_DIR)/5_2_route.odb
}
afb_eco_report "routed"

for {set round 1} {$round <= $::afb_eco_rounds} {incr round} {
  set before [afb_eco_snapshot]
  global_route -start_incremental -allow_congestion
  # first, while every net still has its extracted parasitics: a repair below that touches an SRAM
  # pin's net leaves that pin with an estimate (the clean build of a250996 read lane 0's A_BM[36]
  # at 1.27 ns after its first round, and its second round, whose earlier repairs had touched that
  # net, found no SRAM pin over 0.5 ns)
  afb_eco_sram_pins $::afb_sram_pin_slew
  # hold on the extracted wires, before the repair can replace them with estimates
  afb_eco_hold_left
  afb_eco_clock_sinks $::afb_clock_sink_slew
  afb_eco_slew_nets $::afb_net_slew
  # Setup is repaired without new buffering, which strings chains of rebuffer cells (see
  # flow/afb/cts.tcl).
  # Slew and capacitance get a margin here: sign-off reads its own Liberty copy, and the third
  # pass left two pins within 1.5% over their limits
  set ::env(SLEW_MARGIN) 10
  set ::env(CAP_MARGIN) 10
  repair_design_helper
  repair_timing_helper -setup -skip_buffering
  repair_timing_helper -hold
  afb_eco_ties
  # new, resized and moved cells are placed among the decoupling cells (flow/afb/eco_common.tcl):
  # the clean build of a250996 had lane 0's mem_wmask[36] flop, resized by the ECO,
  # legalized 210 um from its logic, and its nets read 2.19 ns of slew
  set left [afb_eco_place_new $before 150]
  afb_eco_legalize $before {} $left
  # a pin that a buffer now parts from its diode gets one again (flow/afb/sram_diodes.tcl)
  afb_sram_diodes "round $round"
  set touched [afb_eco_touched $before]
  puts "eco round $round: [llength $touched] nets to route again"
  if {![llength $touched]} {
    global_route -end_incremental
    break
  }
  afb_eco_route $touched $route_args
  write_db $::env(RESULTS_DIR)/5_2_eco.odb
  afb_eco_extract $::env(RESULTS_DIR)/5_2_eco.odb
  afb_eco_report "round $round"
}

if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
afb_eco_require_clean routed
afb_eco_antenna_record
# NWell gaps under the minimum space between cells in the keep-out band, before the filler
# (flow/afb/sram_diodes.tcl)
afb_sram_band_gaps

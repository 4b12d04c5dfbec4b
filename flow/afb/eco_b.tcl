# B stepping: hold and transition ECO on A's routed database (PRE_FILLCELL_TCL of the flow
# variant b, whose 5_2_route.odb is a copy of A's 6_final.odb).
#
# B raises the hold uncertainty to 60 ps and lowers the maximum transition to 0.9 ns. The clock
# tree, the macros, the pins and the power grid stay as they are. Standard cells may be added,
# resized and moved; every cell that was there before is locked while the new and resized ones
# are legalized, and only the nets whose pins changed are routed again.

source $::env(AFB_HOME)/flow/afb/setup.tcl
source $::env(AFB_HOME)/flow/afb/route_layers.tcl

set ::afb_eco_spef $::env(RESULTS_DIR)/5_2_eco.spef
# nets that the repairs make or change get placement estimates, the others keep the SPEF
set ::afb_eco_estimate 1
source $::env(AFB_HOME)/flow/afb/eco_common.tcl

# Rounds: AFB_B_ECO_ROUNDS (default 6). A round that leaves nothing to repair ends the loop, and the
# ECO fails if its own view still shows a violation at the end.
set rounds [expr {[info exists ::env(AFB_B_ECO_ROUNDS)] ? $::env(AFB_B_ECO_ROUNDS) : 6}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }

# A's filler goes, so that new cells find room; the fill step puts it back. remove_fillers would
# take the decoupling cells too (sg13g2_decap_* are CORE SPACER in the kit's LEF): the B trial on
# the fifth pass's database lost all 13,407 of them that way.
afb_eco_remove_fill
write_db $::env(RESULTS_DIR)/5_2_start.odb

set ::clock_tree_built 1
read_sdc $::env(AFB_HOME)/flow/afb/afb_b.sdc
set_propagated_clock [all_clocks]

# the tree's nets are kept out of every repair (and freed again at the end; the spare cells' tie
# nets stay dont_touch, as flow/afb/spares.tcl made them)
set tree_nets {}
foreach net [[afb_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend tree_nets [$net getName]
  }
}
puts "eco b: [llength $tree_nets] clock nets kept"

afb_eco_extract $::env(RESULTS_DIR)/5_2_start.odb
afb_eco_report "A as routed, B's constraints"

# A hold margin of 40 ps above the 60 ps uncertainty. A's sign-off read its worst hold 9 ps below
# the route ECO's figure, and with 20 ps a trial of this ECO on the database of the release build
# of ae6cf38 ended its third round at -0.001 ns in the flow's view, although each round's repair
# had left every endpoint at 0.021 ns or more in its own view.
set ::env(HOLD_SLACK_MARGIN) [expr {[info exists ::env(AFB_B_HOLD_MARGIN)] ? $::env(AFB_B_HOLD_MARGIN) : 0.04}]
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10

for {set round 1} {$round <= $rounds} {incr round} {
  set before [afb_eco_snapshot]
  global_route -start_incremental -allow_congestion
  # SRAM input pins over 0.5 ns (their tables end at 0.595 ns) get a buffer beside them, first,
  # while their nets still have the extracted parasitics
  afb_eco_sram_pins 0.5
  repair_design_helper
  # what repair_design leaves over 10% under B's 0.9 ns limit, on the extracted wires
  afb_eco_slew_nets 0.81
  # the hold repair leaves the nets across an SRAM as they are (afb_eco_keep_straddling)
  set straddling [afb_eco_keep_straddling]
  repair_timing_helper -hold
  foreach name $straddling {
    [[afb_block] findNet $name] setDoNotTouch 0
  }
  if {[sta::worst_slack -max] < 0} {
    repair_timing_helper -setup -skip_buffering
  }
  set left [afb_eco_place_new $before 150]
  afb_eco_legalize $before {} $left
  # a pin that a buffer now parts from its diode gets one again (flow/afb/sram_diodes.tcl)
  afb_sram_diodes "round $round"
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

foreach name $tree_nets {
  set net [[afb_block] findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 0 }
}
if {![design_is_routed]} {
  error "eco b: the design has unrouted nets"
}
afb_eco_require_clean b
afb_eco_antenna_record
# NWell gaps under the minimum space between cells in the keep-out band, before the filler
# (flow/afb/sram_diodes.tcl)
afb_sram_band_gaps

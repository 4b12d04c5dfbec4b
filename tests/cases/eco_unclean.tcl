# The ECOs' end check (afb_eco_require_clean in flow/afb/eco_common.tcl) alone, on a routed database
# AFB_ODB with the ECO's extraction at each corner (AFB_SPEF_SLOW, AFB_SPEF_FAST, as the ECO reads
# them) and the constraints of AFB_STEPPING (a or b). With AFB_CASE_BREAK=1 the first register's
# output gets a 5 pF load first, the bad input on which the check must fail.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$macros.lib
  }
}
read_db $::env(AFB_ODB)
set ::clock_tree_built 1
read_sdc $::env(AFB_HOME)/flow/afb/[expr {$::env(AFB_STEPPING) eq "b" ? "afb_b.sdc" : "afb.sdc"}]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(AFB_SPEF_SLOW)
read_spef -corner fast $::env(AFB_SPEF_FAST)
if {[info exists ::env(AFB_CASE_BREAK)] && $::env(AFB_CASE_BREAK)} {
  set register [lindex [all_registers -edge_triggered] 0]
  set net [get_nets -of_objects [get_pins [get_full_name $register]/Q]]
  set_load 5.0 $net
  puts "case: 5 pF on [get_full_name $net]"
}
source $::env(AFB_HOME)/flow/afb/eco_common.tcl
afb_eco_require_clean case
puts "clean"

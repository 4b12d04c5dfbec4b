# The chain through the acknowledge synchronizer reordered so that another flop sits between its
# two stages (stage1, A, stage2, then the rest). check_floorplan.tcl must fail on the database this writes.
read_db $::env(AFB_ODB)
proc find {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "no instance matches $pattern"
}
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
  }
  error "[$net getName] feeds no scan input"
}
set first [find {*u_ack_sync*stage1*}]
set second [find {*u_ack_sync*stage2*}]
set between [scan_load [[$second findITerm Q] getNet]]
set after [scan_load [[$between findITerm Q] getNet]]
[$between findITerm SCD] connect [[$first findITerm Q] getNet]
[$second findITerm SCD] connect [[$between findITerm Q] getNet]
[$after findITerm SCD] connect [[$second findITerm Q] getNet]
write_db $::env(AFB_CASE_ODB)

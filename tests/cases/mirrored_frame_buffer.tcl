# The madi0 frame buffer mirrored so that its pins face aes3 instead of the writer channel.
# check_floorplan.tcl must fail on the database this writes.
read_db $::env(AFB_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*u_fb_madi0*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(AFB_CASE_ODB)

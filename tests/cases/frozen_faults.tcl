# bad input for scripts/compare_frozen.tcl: one SRAM moved by a placement site and one supply
# strap removed
read_db $::env(AFB_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 480}] $y
    $inst setPlacementStatus $status
    puts "moved [$inst getName]"
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER"} continue
  set swire [lindex [$net getSWires] 0]
  set box [lindex [$swire getWires] 0]
  odb::dbSBox_destroy $box
  puts "removed one shape of [$net getName]"
  break
}
write_db $::env(AFB_CASE_ODB)

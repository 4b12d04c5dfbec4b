# The MADI decoder where the plan had it before release 1.0: its flip-flops moved into the south
# end of the west strip, lane 0's band. check_floorplan.tcl must fail on the database this writes.
source $::env(AFB_HOME)/flow/afb/setup.tcl
read_db $::env(AFB_ODB)
set block [afb_block]
set core [$block getCoreArea]
set index 0
foreach inst [$block getInsts] {
  if {![string match u_madi* [$inst getName]]} continue
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
  # rows of 20 flops, 10 um apart, from the core's south-west corner
  set x [expr {[$core xMin] + [afb_dbu [expr {20.0 + 10.0 * ($index % 20)}]]}]
  set y [expr {[$core yMin] + [afb_dbu [expr {3.78 * ($index / 20)}]]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
puts "$index MADI flip-flops moved into the west strip"
write_db $::env(AFB_CASE_ODB)

# Writes a copy of AFB_ODB to AFB_CASE_ODB in which one core flip-flop's clock comes through four
# more sg13g2_dlygate4sd3_1, about 2 ns late at the slow corner
read_db $::env(AFB_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string match g_lane* [$inst getName]]} break
}
set clock [$inst findITerm CLK]
set net [$clock getNet]
lassign [$inst getLocation] x y
for {set i 0} {$i < 4} {incr i} {
  set cell [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] late_clock_$i]
  set next [odb::dbNet_create $block late_clock_net_$i]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $next
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net $next
}
$clock disconnect
$clock connect $net
puts "[$inst getName] clocked through 4 delay cells"
write_db $::env(AFB_CASE_ODB)

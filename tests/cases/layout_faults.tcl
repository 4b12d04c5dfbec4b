# Writes a copy of AFB_ODB to AFB_CASE_ODB with two faults for layout_figures: 128 core flops
# clocked from one sg13g2_buf_1, and delay cells named as hold buffers over 9% of the cell area.
read_db $::env(AFB_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# weak clock driver
set root [[$block findBTerm core_clk] getNet]
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] weak_clock_buffer]
set leaf [odb::dbNet_create $block weak_clock_net]
[$buffer findITerm A] connect $root
[$buffer findITerm X] connect $leaf
set moved 0
foreach inst [$block getInsts] {
  if {$moved >= 128 || [$inst findITerm SCD] eq "NULL" || ![string match g_lane* [$inst getName]]} continue
  if {$moved == 0} {
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $leaf
  incr moved
}

# delay cells under hold buffer names
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set area [expr {$area + double([$master getWidth]) * [$master getHeight]}] }
}
set delay [$db findMaster sg13g2_dlygate4sd3_1]
set count [expr {int(ceil(0.09 * $area / ([$delay getWidth] * [$delay getHeight]) / 0.91))}]
set core [$block getCoreArea]
for {set i 0} {$i < $count} {incr i} {
  set cell [odb::dbInst_create $block $delay hold[expr {900000 + $i}]]
  $cell setLocation [$core xMin] [$core yMin]
  $cell setPlacementStatus PLACED
}
puts "moved $moved clock pins to weak_clock_buffer, added $count hold-named delay cells"
write_db $::env(AFB_CASE_ODB)

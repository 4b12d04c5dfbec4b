# Prints the [power] sources of signoff/afb.toml from the TopMetal1 straps of a database.
# The chip's TopMetal2 straps run west to east and alternate VDD and VSS every 75 um from
# the die's south edge, so each rail is fed every 150 um along every TopMetal1 strap.
# AFB_STRAP_SPACING (um, default 75) sets the chip's strap spacing for other assumptions.
# usage: AFB_ODB=DATABASE openroad -no_init -exit power_sources.tcl
read_db $::env(AFB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spacing [expr {[info exists ::env(AFB_STRAP_SPACING)] ? $::env(AFB_STRAP_SPACING) : 75.0}]
set pitch [expr {2 * $spacing}]
set first [dict create VDD $spacing VSS $pitch]

foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $straps]} { error "no TopMetal1 strap on $name" }
  set points {}
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x bottom top
    for {set y [expr {[dict get $first $name] + [$die yMin] / double($dbu)}]} {$y < $top} {set y [expr {$y + $pitch}]} {
      if {$y > $bottom} { lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y] }
    }
  }
  puts "sources.$name = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts "\]"
  puts stderr "# $name: [llength $straps] straps, [llength $points] feed points"
}

# usage: openroad -exit pin_order.tcl with AFB_ODB, AFB_PIN_ORDER (the file to write) and
# AFB_VIEW_SOURCE (the database as the file names it)
read_db $::env(AFB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# side and position of each signal pin
set sides {north {} east {} south {} west {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} { error "$name has [llength $boxes] pin shapes, not one" }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    dict lappend sides north [list $x $name $layer]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend sides east [list $y $name $layer]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend sides south [list $x $name $layer]
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend sides west [list $y $name $layer]
  } else {
    error "$name lies on no edge of the die"
  }
}

set text "# afb pin order, written by scripts/pin_order.tcl from $::env(AFB_VIEW_SOURCE)\n"
append text "# Die [um [$die dx]] by [um [$die dy]] um, origin at its south-west corner. Positions are pin centres in um,\n"
append text "# x on the north and south edges and y on the east and west edges. VDD and VSS are the TopMetal1\n"
append text "# straps of the abstract LEF.\n"
set order {north "west to east" east "south to north" south "west to east" west "south to north"}
dict for {side pins} $sides {
  append text "\n# $side, [dict get $order $side]\n"
  foreach pin [lsort -integer -index 0 [lsort -dictionary -index 1 $pins]] {
    lassign $pin position name layer
    append text [format "%-5s %-18s %-9s %9s\n" $side $name $layer [um $position]]
  }
}
set handle [open $::env(AFB_PIN_ORDER) w]
puts -nonewline $handle $text
close $handle
puts "wrote $::env(AFB_PIN_ORDER)"

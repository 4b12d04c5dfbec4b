# What the sign-off's [frozen] table can't name: macro places and orientations, and every shape
# of the supply nets, compared between an ECO's start and its result. Prints CHECK PASS or
# CHECK FAIL.
# AFB_START and AFB_ECO (databases)

proc block_of {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc macros_of {block} {
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set macros [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $macros
}

proc supply_shapes_of {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          set layer "via:[$via getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set failures 0
proc fail {message} {
  incr ::failures
  if {$::failures <= 20} { puts "FAIL: $message" }
}

set start [block_of $::env(AFB_START)]
set eco [block_of $::env(AFB_ECO)]

set before [macros_of $start]
set after [macros_of $eco]
dict for {name place} $before {
  if {![dict exists $after $name]} {
    fail "macro $name is missing"
  } elseif {[dict get $after $name] ne $place} {
    fail "macro $name was $place, is [dict get $after $name]"
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} { fail "macro $name is new" }
}
puts "macros: [dict size $before] in the start, [dict size $after] in the ECO"

set before [supply_shapes_of $start]
set after [supply_shapes_of $eco]
if {$before ne $after} {
  set count 0
  foreach shape $before {
    if {[lsearch -sorted -exact $after $shape] < 0} { fail "supply shape gone: $shape" }
  }
  foreach shape $after {
    if {[lsearch -sorted -exact $before $shape] < 0} { fail "supply shape new: $shape" }
  }
}
puts "supply shapes: [llength $before] in the start, [llength $after] in the ECO"
if {![llength $before]} { fail "the start has no supply shapes" }
puts [expr {$failures ? "CHECK FAIL" : "CHECK PASS"}]
if {$failures} { exit 1 }

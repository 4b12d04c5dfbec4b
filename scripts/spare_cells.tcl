# usage: openroad -exit spare_cells.tcl with AFB_ODB (a placed or routed database) and AFB_LIST (the
# list to write, runs/spare_cells.txt); 'make spare-cells'. Lists the spare cells that
# flow/afb/spares.tcl placed (names spare_gNN_*), group by group, with their places and whether
# each is still tied or an ECO has used it, and measures how far the rows are from the groups.
# Fails when a group is missing a cell, a spare's input is open, or the rows reach further than
# AFB_SPARE_REACH um (default 160) from every group.
read_db $::env(AFB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit [expr {[info exists ::env(AFB_SPARE_REACH)] ? $::env(AFB_SPARE_REACH) : 160.0}]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc um {dbu} { return [expr {double($dbu) / $::dbu}] }
proc area {master} { return [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }

# the cells of a group, as flow/afb/spares.tcl makes them
set ::env(AFB_HOME) [file dirname [file dirname [file normalize [info script]]]]
source $::env(AFB_HOME)/flow/afb/spares.tcl
set expected [dict create]
foreach {suffix master pins row} $::afb_spare_mix { dict set expected $suffix $master }

# standard-cell area: every cell but the macros, the filler, the tap cells and the decoupling cells
set cell_area 0.0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill* $name]} continue
  if {[string match sg13g2_decap_* $name]} { set decap_area [expr {$decap_area + [area $master]}]; continue }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + [area $master]}]
}

# the spares, by group
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group suffix]} continue
  dict lappend groups $group $inst
}
if {![dict size $groups]} { fail "no spare cell (spare_g*) in $::env(AFB_ODB)" }

set lines {}
set spare_cells 0
set tie_cells 0
set spare_area 0.0
set used_cells 0
set centres {}
set spread_max 0.0
foreach group [lsort [dict keys $groups]] {
  set insts [dict get $groups $group]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [um [expr {[$box xMin] + [$box xMax]}]] / 2}]
    set y [expr {$y + [um [expr {[$box yMin] + [$box yMax]}]] / 2}]
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]
  lappend centres [list $x $y]
  set spread 0.0
  set found [dict create]
  set rows {}
  foreach inst $insts {
    regexp {^spare_g\d+_(\w+)$} [$inst getName] -> suffix
    set master [$inst getMaster]
    dict set found $suffix 1
    if {![dict exists $expected $suffix]} { fail "[$inst getName] is no cell of the mix" }
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set spread [expr {max($spread, hypot($cx - $x, $cy - $y))}]
    set area [area $master]
    set spare_area [expr {$spare_area + $area}]
    # the state of each signal pin: on its group's tie nets, on the scan chain, or used
    set use {}
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      if {[$iterm isInputSignal] && $net eq "NULL"} { fail "[$inst getName]/$pin is open" }
      if {[string match sg13g2_tie* [$master getName]]} continue
      # the flop's clock, scan pins and output are on the tree and the chain
      if {$suffix eq "sdff" && $pin in {CLK SCD SCE Q}} continue
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { set tied 0; lappend use "$pin=$net_name" }
      } elseif {![string match "spare_g${group}_*" $net_name]} {
        set tied 0
        lappend use "$pin=$net_name"
      }
    }
    if {[string match sg13g2_tie* [$master getName]]} {
      incr tie_cells
      set state tie
    } else {
      incr spare_cells
      set state [expr {$tied ? "tied" : "used [join $use ,]"}]
      if {!$tied} { incr used_cells }
    }
    lappend rows [format "%-20s %-18s %9.2f %9.2f %-3s %-6s %s" [$inst getName] [$master getName] \
      [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] [$inst getOrient] \
      [string tolower [$inst getPlacementStatus]] $state]
  }
  foreach suffix [dict keys $expected] {
    if {![dict exists $found $suffix]} { fail "group $group has no $suffix" }
  }
  set spread_max [expr {max($spread_max, $spread)}]
  lappend lines [format "group %s  centre %8.2f %8.2f  %d cells within %.1f um of the centre" \
    $group $x $y [llength $insts] $spread]
  lappend lines {*}[lsort $rows]
}

# reach: points of the rows outside the macros and their keep-outs, every 4 um along each row,
# and the distance from each to the nearest group centre
set walls {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend walls [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
# the keep-out band's own cells (flow/afb/sram_diodes.tcl: the SRAM pin diodes and the fill cells
# between them) stand in holes cut out of its blockage, and are keep-out as the band is
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^afb_(sram_diode|band_fill)_[0-9]+$} [$inst getName]]} continue
  set box [$inst getBBox]
  lappend walls [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set reach 0.0
set farthest {}
set points 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set py [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set px [expr {[um [$box xMin]] + 2.0}]} {$px < [um [$box xMax]]} {set px [expr {$px + 4.0}]} {
    set inside 0
    foreach w $walls {
      if {$px >= [lindex $w 0] && $px <= [lindex $w 2] && $py >= [lindex $w 1] && $py <= [lindex $w 3]} { set inside 1; break }
    }
    if {$inside} continue
    incr points
    set near 1e9
    foreach c $centres {
      set d [expr {hypot($px - [lindex $c 0], $py - [lindex $c 1])}]
      if {$d < $near} { set near $d }
    }
    if {$near > $reach} { set reach $near; set farthest [list $px $py] }
  }
}
if {$reach > $reach_limit} { fail [format "the row point (%.1f, %.1f) is %.1f um from the nearest group, over %.0f um" {*}$farthest $reach $reach_limit] }

set odb $::env(AFB_ODB)
regsub "^[file dirname $::env(AFB_HOME)]/" [file normalize $odb] {} shown
set head {}
lappend head "# Generated by scripts/spare_cells.tcl ('make spare-cells') from [file tail $odb]; do not edit."
lappend head "# The spare-cell groups of flow/afb/spares.tcl (doc/plan.rst, Spare cells): one line per group, then its cells:"
lappend head "# name, master, lower left corner x y (um), orientation, placement status, and its state: tie (a tie cell),"
lappend head "# tied (every input on its group's tie nets, output open; the flop: D low, RESET_B high, on its scan chain) or"
lappend head "# used (the pins that an ECO connected elsewhere)."
lappend head [format "groups %d; spare cells %d (%d used), tie cells %d; %.1f um2" \
  [dict size $groups] $spare_cells $used_cells $tie_cells $spare_area]
lappend head [format "standard-cell area %.0f um2 (macros, filler, taps and decoupling cells aside): spares %.2f%% of it; with the %.0f um2 of decoupling cells %.2f%%" \
  $cell_area [expr {100.0 * $spare_area / $cell_area}] $decap_area [expr {100.0 * $spare_area / ($cell_area + $decap_area)}]]
lappend head [format "reach: %d row points outside the keep-outs, every 4 um; the farthest, (%.1f, %.1f), is %.1f um from a group centre" \
  $points {*}$farthest $reach]
lappend head [format "a group's cells lie within %.1f um of its centre" $spread_max]
set handle [open $::env(AFB_LIST) w]
puts $handle [join [concat $head $lines] \n]
close $handle
puts [join $head \n]
puts [expr {[llength $failures] ? "CHECK FAIL" : "CHECK PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]

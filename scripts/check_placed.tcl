# openroad -exit check_placed.tcl, with AFB_HOME, AFB_ODB and AFB_SDC set
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# libraries at both corners
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
define_corners slow fast
read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [glob $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_*.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_*.lib \
               $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_*.lib] {
  if {[string match *_slow_* $lib]} { read_liberty -corner slow $lib }
  if {[string match *_fast_* $lib]} { read_liberty -corner fast $lib }
}
read_db $::env(AFB_ODB)
set block [ord::get_db_block]

# constraints: a query that matches nothing stops the read
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::strict_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::strict_COMMAND {*}$args]
    if {![llength $found]} { error "COMMAND $args matches nothing" }
    return $found
  }]
}
if {[catch { read_sdc $::env(AFB_SDC) } message]} {
  fail "constraints: $message"
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# endpoints: unconstrained, unclocked or in a loop
foreach error [sta::check_timing_cmd 0 1 1 1 1 1 1] {
  fail "[lindex $error 0] [lrange $error 1 10]"
}

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { fail "macro $name is rotated ([$inst getOrient])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 9} { fail "[llength $macros] macros, not 9" }

# supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} { puts "unconnected: [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open} { fail "$open unconnected supply pins" }
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning } message]} { fail "grid $net: $message" }
}

puts "checked [llength $macros] macros and [sta::endpoint_count] endpoints"
puts [expr {[llength $failures] ? "CHECK FAIL" : "CHECK PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]

# usage: openroad -exit clock_tree_report.tcl with AFB_HOME, AFB_ODB, AFB_CORNER (slow, typical or
# fast) and optionally AFB_SPEF, AFB_ACTIVITY (a sign-off activity file of the same netlist, for the
# power breakdown), AFB_STEPPING (b), AFB_SKEW_LIMIT (ns) and AFB_TABLE (a file for the per-gate
# table); prints "figure" lines and tables, then CHECK PASS or CHECK FAIL
set corner $::env(AFB_CORNER)
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc figure {name value} {
  puts "figure $name $value"
}

# libraries of one corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow {slow_1p08V_125C slow_1p08V_125C} typical {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corners $corner] cells macros
# one corner, named as the flow's wire RC names it
define_corners $corner
# the standard cells' Liberty: the kit's, as the flow reads it, or with AFB_LIBERTY=platform the
# platform's older copy, as sign-off reads it
set liberty [expr {[info exists ::env(AFB_LIBERTY)] ? $::env(AFB_LIBERTY) : "kit"}]
switch -- $liberty {
  kit { read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib }
  platform { read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib }
  default { error "AFB_LIBERTY is kit or platform, not $liberty" }
}
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$macros.lib
}
read_db $::env(AFB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set prefix [expr {[info exists ::env(AFB_STEPPING)] && $::env(AFB_STEPPING) eq "b" ? "afb_b" : "afb"}]
read_sdc $::env(AFB_HOME)/constraints/${prefix}_func.sdc
set_propagated_clock [all_clocks]

# parasitics: the given SPEF, else estimated from placement
if {[info exists ::env(AFB_SPEF)] && $::env(AFB_SPEF) ne ""} {
  read_spef $::env(AFB_SPEF)
  set parasitics spef
} else {
  if {$corner eq "typical"} { error "no wire RC for the typical corner before extraction" }
  set handle [open $::env(AFB_HOME)/flow/afb/rc.tcl]
  foreach line [split [read $handle] \n] {
    if {[string match "* -corner $corner" $line]} { eval $line }
  }
  close $handle
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "corner $corner, parasitics $parasitics, standard cells $liberty Liberty, database $::env(AFB_ODB)"

# the tree from each clock port
source [file join [file dirname [info script]] clock_tree_walk.tcl]

# fanout of the tree's nets, against the kit's limit of 8
set fanout_max 0
set over 0
foreach inst $tree_cells {
  foreach out [$inst getITerms] {
    if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} continue
    set loads 0
    foreach load [[$out getNet] getITerms] {
      if {[$load getIoType] eq "INPUT"} { incr loads }
    }
    if {$loads > $fanout_max} { set fanout_max $loads }
    if {$loads > 8} {
      incr over
      if {$over <= 5} { puts "fanout $loads on [[$out getNet] getName]" }
    }
  }
}
figure tree_fanout_max $fanout_max
if {$over} { fail "$over nets of the tree drive more than 8 pins" }

# cells of the tree by kind and level
array set kinds {}
foreach inst $tree_cells {
  set master [[$inst getMaster] getName]
  set kind [expr {[is_gate $inst] ? "gate" : $master}]
  incr kinds($kind)
}
foreach kind [lsort [array names kinds]] { figure tree_cells_$kind $kinds($kind) }
figure tree_cells [llength $tree_cells]

# flip-flop latency, late rising arrival, by clock, unit and gate
proc unit_of {name} {
  foreach {pattern unit} {{^g_lane\W*(\d+)} lane {^u_checker} checker {^u_writer} writer {^u_madi} madi
                          {^u_bridge} bridge {^u_regs} registers {^u_sampler} samplers} {
    if {[regexp $pattern $name -> index]} {
      return [expr {$unit eq "lane" ? "lane$index" : $unit}]
    }
  }
  return other
}
array set by_unit {}
array set by_gate {}
array set by_clock {}
set sram_lines {}
foreach sink $sinks {
  lassign $sink clock iterm driver depth gate
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set time [get_property $pin arrival_max_rise]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_lines [format "%-50s %-6s level %2d  %.3f ns" [$inst getName] [[$iterm getMTerm] getName] $depth $time]
    continue
  }
  lappend by_clock($clock) $time
  lappend by_unit($clock,[unit_of [$inst getName]]) $time
  set key [expr {$gate eq "" ? "(ungated)" : $gate}]
  lappend by_gate($clock,$key) [list $time $depth]
}

proc spread {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
foreach clock {core_clk fabric_clk} {
  if {![info exists by_clock($clock)]} {
    fail "no flip-flop on $clock"
    continue
  }
  lassign [spread $by_clock($clock)] count low mean high skew
  figure ${clock}_flops $count
  figure ${clock}_latency_min_ns [format %.3f $low]
  figure ${clock}_latency_mean_ns [format %.3f $mean]
  figure ${clock}_latency_max_ns [format %.3f $high]
  figure ${clock}_flop_skew_ns [format %.3f $skew]
  if {$clock eq "core_clk" && [info exists ::env(AFB_SKEW_LIMIT)] && $::env(AFB_SKEW_LIMIT) ne "" && $skew > $::env(AFB_SKEW_LIMIT)} {
    fail [format "core_clk flip-flop skew %.3f ns over %s ns" $skew $::env(AFB_SKEW_LIMIT)]
  }
}

puts "\nlatency by unit (ns)"
puts [format "%-10s %-12s %6s %7s %7s %7s %7s" clock unit flops min mean max skew]
foreach key [lsort [array names by_unit]] {
  lassign [split $key ,] clock unit
  lassign [spread $by_unit($key)] count low mean high skew
  puts [format "%-10s %-12s %6d %7.3f %7.3f %7.3f %7.3f" $clock $unit $count $low $mean $high $skew]
}

# by gate: flops, levels below the port, latency; the earliest and latest gates
set gate_rows {}
foreach key [array names by_gate] {
  lassign [split $key ,] clock gate
  set times {}
  set depths {}
  foreach item $by_gate($key) {
    lappend times [lindex $item 0]
    lappend depths [lindex $item 1]
  }
  lassign [spread $times] count low mean high skew
  set depths [lsort -integer -unique $depths]
  set gate_in [expr {$gate eq "(ungated)" ? "-" : [format %.3f [get_property [get_pins $gate/CLK] arrival_max_rise]]}]
  lappend gate_rows [list $clock $gate $count [lindex $depths 0]-[lindex $depths end] $gate_in $low $mean $high $skew]
}
set gate_rows [lsort -real -index 6 $gate_rows]
figure gates [llength $gate_rows]
if {[info exists ::env(AFB_TABLE)] && $::env(AFB_TABLE) ne ""} {
  set handle [open $::env(AFB_TABLE) w]
  puts $handle "clock\tgate\tflops\tlevels\tgate_clk_ns\tmin_ns\tmean_ns\tmax_ns\tskew_ns"
  foreach row $gate_rows { puts $handle [join $row \t] }
  close $handle
}
set format "%-10s %-48s %5s %6s %7s %7s %7s %7s %7s"
puts "\nlatency by gate, the ten earliest and ten latest by mean (ns)"
puts [format $format clock gate flops levels gate_in min mean max skew]
set shown [expr {[llength $gate_rows] > 20 ? [concat [lrange $gate_rows 0 9] [lrange $gate_rows end-9 end]] : $gate_rows}]
foreach row $shown {
  lassign $row clock gate count levels gate_in low mean high skew
  puts [format $format $clock [string range $gate 0 47] $count $levels $gate_in [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f $skew]]
}
set worst_inside 0.0
foreach row $gate_rows {
  if {[lindex $row 8] > $worst_inside} { set worst_inside [lindex $row 8] }
}
figure gate_skew_max_ns [format %.3f $worst_inside]

puts "\nSRAM clock pins"
foreach line $sram_lines { puts $line }

# clock power: each tree cell's internal power and the switching power of the net that it drives,
# split by the capacitance on that net into flip-flop clock pins, clock gates, tree buffers and wire
if {![info exists ::env(AFB_ACTIVITY)] || $::env(AFB_ACTIVITY) eq ""} {
  puts "\nactivity: the timer's defaults, no workload"
} else {
  # names in the file are Tcl strings with the database's backslashes taken out
  array set by_plain {}
  foreach inst [$block getInsts] { set by_plain([string map {\\ {}} [$inst getName]]) [$inst getName] }
  set handle [open $::env(AFB_ACTIVITY)]
  set annotated 0
  set missing 0
  while {[gets $handle line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} continue
    set name [subst -nocommands -novariables $name]
    if {[regexp {^(.*)\.([^.]+)$} $name -> inst_name pin_name] && [info exists by_plain($inst_name)]} {
      set pin [sta::find_pin "$by_plain($inst_name)/$pin_name"]
      if {$pin eq "NULL"} { incr missing; continue }
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    } elseif {[$block findBTerm $name] ne "NULL"} {
      if {$name in {core_clk fabric_clk}} continue
      set_power_activity -input_ports [get_ports [string map {[ \[ ] \]} $name]] -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    } else {
      incr missing
    }
  }
  close $handle
  puts "\nactivity: $annotated pins and ports annotated, $missing names not in this netlist"
}

array set power {flop_pins 0.0 gate_pins 0.0 buffer_pins 0.0 sram_pins 0.0 wire 0.0 gate_internal 0.0 buffer_internal 0.0}
set scene [sta::cmd_scene]
foreach inst $tree_cells {
  set sta_inst [sta::find_instance [$inst getName]]
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
  if {[is_gate $inst]} {
    set power(gate_internal) [expr {$power(gate_internal) + $internal + $leakage}]
  } else {
    set power(buffer_internal) [expr {$power(buffer_internal) + $internal + $leakage}]
  }
  if {$switching == 0.0} continue
  # the net that the cell drives: its loads' pin capacitance by kind, the rest is wire
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set out $iterm }
  }
  if {$out eq ""} continue
  set sta_net [sta::find_net [[$out getNet] getName]]
  set wire_cap [$sta_net wire_capacitance $scene max]
  array set cap {flop_pins 0.0 gate_pins 0.0 buffer_pins 0.0 sram_pins 0.0}
  foreach load [[$out getNet] getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set load_inst [$load getInst]
    set port [[sta::find_pin "[$load_inst getName]/[[$load getMTerm] getName]"] liberty_port]
    set pin_cap [expr {$port eq "NULL" ? 0.0 : [$port capacitance $scene max]}]
    if {[[$load_inst getMaster] isBlock]} {
      set kind sram_pins
    } elseif {[is_gate $load_inst]} {
      set kind gate_pins
    } elseif {[is_sink $load]} {
      set kind flop_pins
    } else {
      set kind buffer_pins
    }
    set cap($kind) [expr {$cap($kind) + $pin_cap}]
  }
  set pins_cap [expr {$cap(flop_pins) + $cap(gate_pins) + $cap(buffer_pins) + $cap(sram_pins)}]
  set total_cap [expr {$pins_cap + $wire_cap}]
  if {$total_cap <= 0.0} continue
  foreach kind {flop_pins gate_pins buffer_pins sram_pins} {
    set power($kind) [expr {$power($kind) + $switching * $cap($kind) / $total_cap}]
  }
  set power(wire) [expr {$power(wire) + $switching * $wire_cap / $total_cap}]
}
set sum 0.0
foreach kind [array names power] { set sum [expr {$sum + $power($kind)}] }
figure clock_power_mw [format %.3f [expr {$sum * 1e3}]]
figure clock_power_flop_pins_mw [format %.3f [expr {$power(flop_pins) * 1e3}]]
figure clock_power_sram_pins_mw [format %.3f [expr {$power(sram_pins) * 1e3}]]
figure clock_power_gates_mw [format %.3f [expr {($power(gate_internal) + $power(gate_pins)) * 1e3}]]
figure clock_power_buffers_mw [format %.3f [expr {($power(buffer_internal) + $power(buffer_pins)) * 1e3}]]
figure clock_power_wire_mw [format %.3f [expr {$power(wire) * 1e3}]]

puts [expr {$failures ? "CHECK FAIL" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]

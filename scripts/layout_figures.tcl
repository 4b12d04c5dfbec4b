# usage: openroad -exit layout_figures.tcl with AFB_HOME, AFB_ODB, AFB_CORNER (slow or fast), AFB_MODE
# (func or shift) and, if the layout has one, AFB_SPEF; prints "figure" lines, then CHECK PASS or CHECK FAIL
set corner $::env(AFB_CORNER)
set mode $::env(AFB_MODE)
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
lassign [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner] cells macros
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$macros.lib
}
read_db $::env(AFB_ODB)
set block [ord::get_db_block]

# constraints of the mode, with the transition limits that they set
set ::max_transitions {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  lappend ::max_transitions $args
  ::sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(AFB_HOME)/constraints/afb_$mode.sdc
set_propagated_clock [all_clocks]
set limit ""
foreach arguments $::max_transitions {
  set value [lindex [lsearch -all -inline -regexp $arguments {^[0-9.]+$}] 0]
  if {"-clock_path" in $arguments || $limit eq ""} { set limit $value }
}
if {$limit eq ""} { error "the $mode constraints set no max transition" }

# parasitics: the given SPEF, else extracted from routed wires, else estimated from placement
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(AFB_SPEF)] && $::env(AFB_SPEF) ne ""} {
  read_spef $::env(AFB_SPEF)
  set parasitics "spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "corner $corner, mode $mode, parasitics $parasitics, max transition $limit ns"

# area: cells and macros over the core; hold buffers over the cell area
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill_* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
figure cell_area_um2 [format %.0f $cell_area]
figure macro_area_um2 [format %.0f $macro_area]
figure core_area_um2 [format %.0f $core_area]
figure hold_buffers $hold_count
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
figure hold_buffer_pct [format %.2f $hold_pct]
if {$hold_pct >= 8.0} { fail [format "hold buffers take %.2f%% of the cell area" $hold_pct] }

# register clock pins of each clock: flops, and the SRAMs' clock pins
proc register_clock_pins {clock} {
  set pins [all_registers -clock_pins -clock [get_clocks $clock]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
      set pin [get_pins -quiet [$inst getName]/$name]
      if {[llength $pin] && [lsearch [get_property $pin clocks] [get_clocks $clock]] >= 0} { lappend pins $pin }
    }
  }
  set unique {}
  foreach pin $pins {
    dict set unique [get_full_name $pin] $pin
  }
  return [dict values $unique]
}

# insertion delay and skew from the late arrival of the rising edge at every register, derated
foreach clock {core_clk fabric_clk} {
  set arrivals {}
  foreach pin [register_clock_pins $clock] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    fail "no register on $clock"
    continue
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure ${clock}_registers [llength $arrivals]
  figure ${clock}_latency_mean_ns [format %.3f $mean]
  figure ${clock}_latency_max_ns [format %.3f [lindex $sorted end]]
  figure ${clock}_skew_ns [format %.3f [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# clock tree: every pin from the clock ports through buffers, inverters and gates to the registers
proc clock_tree_pins {port} {
  set found [list [get_ports $port]]
  set queue [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
  array set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set name [get_full_name $pin]
      if {[info exists seen($name)]} continue
      set seen($name) 1
      lappend found $pin
      if {[get_property $pin is_register_clock]} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match RM_IHPSG13_* $master]} continue
      if {[string match sg13g2_*lgcp_* $master] && [file tail $name] ne "CLK"} continue
      set register 0
      foreach other [get_pins -of_objects $cell] {
        if {[get_property $other is_register_clock]} { set register 1 }
      }
      if {$register} continue
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        set name [get_full_name $output]
        set next [get_nets -quiet -of_objects $output]
        if {[info exists seen($name)] || ![llength $next]} continue
        set seen($name) 1
        lappend found $output
        lappend queue $next
      }
    }
  }
  return $found
}

foreach clock {core_clk fabric_clk} {
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [clock_tree_pins $clock]
  foreach pin $pins {
    if {[catch { get_property $pin slew_max } slew]} continue
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 5} { puts [format "over the limit: %s %.3f ns" [get_full_name $pin] $slew] }
    }
  }
  figure ${clock}_tree_pins [llength $pins]
  figure ${clock}_slew_max_ns [format %.3f $worst]
  puts "worst clock slew of $clock at $worst_pin"
  if {$over} { fail "$over pins of the $clock tree over $limit ns" }
}

puts [expr {$failures ? "CHECK FAIL" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]

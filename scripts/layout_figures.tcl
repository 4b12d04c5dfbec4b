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
# AFB_STEPPING=b reads the B stepping's constraints
set prefix [expr {[info exists ::env(AFB_STEPPING)] && $::env(AFB_STEPPING) eq "b" ? "afb_b" : "afb"}]
read_sdc $::env(AFB_HOME)/constraints/${prefix}_$mode.sdc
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
  # the flow's own wire RC of the corner, as the tree step estimated it
  set handle [open $::env(AFB_HOME)/flow/afb/rc.tcl]
  foreach line [split [read $handle] \n] {
    if {[string match "* -corner $corner" $line]} { eval [regsub { -corner \S+$} $line {}] }
  }
  close $handle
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

# clock pins of a clock's flip-flops, and of the SRAMs on it
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} { lappend pins $pin }
  }
  return $pins
}

proc sram_clock_pins {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
      set pin [get_pins -quiet [$inst getName]/$name]
      if {[llength $pin] && [lsearch [get_property $pin clocks] [get_clocks $clock]] >= 0} { lappend pins $pin }
    }
  }
  return $pins
}

# Latency and skew from the late arrival of the rising edge at the flip-flops, derated. The
# SRAM clocks are taken early on purpose, so they are reported apart as an advance.
set arrival [dict create]
foreach clock {core_clk fabric_clk} {
  set arrivals {}
  foreach pin [flop_clock_pins $clock] {
    set time [get_property $pin arrival_max_rise]
    lappend arrivals $time
    dict set arrival [get_full_name $pin] [list $clock $time]
  }
  if {![llength $arrivals]} {
    fail "no flip-flop on $clock"
    continue
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure ${clock}_flops [llength $arrivals]
  figure ${clock}_latency_mean_ns [format %.3f $mean]
  figure ${clock}_latency_min_ns [format %.3f [lindex $sorted 0]]
  figure ${clock}_latency_max_ns [format %.3f [lindex $sorted end]]
  figure ${clock}_flop_skew_ns [format %.3f [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Skew on real paths: capture minus launch arrival on the worst setup path into each endpoint,
# where both ends are flip-flops of one clock.
set worst_skew [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set ends {}
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    if {![regsub {/[^/]+$} [get_full_name $pin] /CLK clock_pin] || ![dict exists $arrival $clock_pin]} break
    lappend ends $clock_pin
  }
  if {[llength $ends] != 2} continue
  lassign [dict get $arrival [lindex $ends 0]] launch_clock launch
  lassign [dict get $arrival [lindex $ends 1]] capture_clock capture
  if {$launch_clock ne $capture_clock} continue
  set skew [expr {$capture - $launch}]
  if {![dict exists $worst_skew $launch_clock] || abs($skew) > abs([lindex [dict get $worst_skew $launch_clock] 0])} {
    dict set worst_skew $launch_clock [list $skew {*}$ends]
  }
}
foreach clock {core_clk fabric_clk} {
  if {![dict exists $worst_skew $clock]} {
    fail "no path between two flip-flops of $clock"
    continue
  }
  lassign [dict get $worst_skew $clock] skew launch capture
  figure ${clock}_path_skew_ns [format %.3f [expr {abs($skew)}]]
  puts [format "worst path skew of %s %+.3f ns, from %s to %s" $clock $skew $launch $capture]
}

# SRAM clock advance: the mean arrival at the flip-flops that drive a port's inputs or take its
# outputs, less the arrival at that port's clock pin
set read_hold ""
set sram_pins [sram_clock_pins core_clk]
if {![llength $sram_pins]} { fail "no SRAM clock pin on core_clk" }
foreach pin $sram_pins {
  set macro [get_cells -of_objects $pin]
  set port [string index [get_property $pin lib_pin_name] 0]
  set inputs {}
  set outputs {}
  foreach other [get_pins -of_objects $macro] {
    set name [get_property $other lib_pin_name]
    if {![string match ${port}_* $name] || $name eq "${port}_CLK"} continue
    switch [get_property $other direction] {
      input { lappend inputs $other }
      output { lappend outputs $other }
    }
  }
  set cells {}
  if {[llength $inputs]} { lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat] }
  if {[llength $outputs]} { lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat] }
  set times {}
  foreach cell $cells {
    set clock_pin [get_full_name $cell]/CLK
    if {[dict exists $arrival $clock_pin]} { lappend times [lindex [dict get $arrival $clock_pin] 1] }
  }
  set instance [get_full_name $macro]
  if {![llength $times]} {
    fail "no flip-flop found at the $port port of $instance"
    continue
  }
  set short $instance
  regsub {\.u_macro$} $short {} short
  regsub {^g_lane\[(\d+)\]\.u_lane\.u_ctx_sram$} $short {lane\1_ctx} short
  regsub {^u_checker\.u_state_sram$} $short {checker_state} short
  regsub {^u_writer\.u_fb_} $short {fb_} short
  regsub -all {\W+} $short _ short
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  figure advance_${short}_${port}_ns [format %.3f [expr {$mean - [get_property $pin arrival_max_rise]}]]

  # and out of the input paths' setup margin, which bounds the port's advance
  if {[llength $inputs]} {
    set paths [find_timing_paths -path_delay max -to $inputs -group_path_count 1]
    if {[llength $paths]} {
      figure input_setup_${short}_${port}_ns [format %.3f [get_property [lindex $paths 0] slack]]
    }
  }

  # the advance comes out of the read registers' hold margin
  if {[llength $outputs]} {
    set paths [find_timing_paths -path_delay min -from $outputs -group_path_count 1]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {$read_hold eq "" || $slack < $read_hold} { set read_hold $slack }
    }
  }
}
if {$read_hold ne ""} { figure sram_read_hold_slack_ns [format %.3f $read_hold] }

# hold buffers that drive an SRAM input, or that SRAM read data drives
set input_holds 0
set read_holds 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { lappend sides "[$iterm getIoType] [$other getIoType]" }
    }
  }
  if {"OUTPUT INPUT" in $sides} { incr input_holds }
  if {"INPUT OUTPUT" in $sides} { incr read_holds }
}
figure sram_input_hold_buffers $input_holds
figure sram_read_hold_buffers $read_holds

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
        # a dummy load's output has no net
        if {$next ne "NULL"} { lappend queue $next }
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

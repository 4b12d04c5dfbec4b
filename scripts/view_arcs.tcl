# Arc measurements shared by the Liberty views (scripts/view_characterize.tcl) and their read-back
# (scripts/check_views.tcl), in an OpenSTA session that holds either the netlist with a corner's SPEF
# or a wrapper around the Liberty view. Both sessions take the same test constraints, so every
# port's slack compares the view's arcs with the netlist's paths directly.

# The slews of the chip's range: from the kit's smallest characterized slew to the block's maximum
# transition (set_max_transition of the functional-mode constraints of the stepping).
set arcs_slew_floor 0.0186

proc arcs_read {name} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

proc arcs_max_transition {sdc} {
  # the last one counts (B's constraints tighten the common limit)
  set limits [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s} [arcs_read $sdc]]
  if {![llength $limits]} { error "$sdc: no set_max_transition" }
  return [lindex $limits end]
}

# The functional-mode constraints of the corner as a test bench for arcs: the clocks, the case
# analysis and the exceptions, with every port delay at 0 against its clock, and without the
# clock uncertainty, the derate, the driving cell, the load and the transition limit, which the
# chip sets itself.
proc arcs_constraints {sdc} {
  foreach line [split [arcs_read $sdc] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^\s*(set_driving_cell|set_clock_uncertainty|set_timing_derate|set_load|set_max_transition|set_input_transition)\s} $line]} continue
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)(\s.*\s-(max|min))\s+[-0-9.]+(\s.*)$} $line -> indent command middle side rest]} {
      set line "$indent$command$middle 0$rest"
    }
    # A max delay between clocks is a crossing that the chip constrains itself, and a view cannot
    # leave out its own clock latency: crossings become false paths, a max delay from a port goes
    # (the port is timed against its clock).
    if {[regexp {^\s*set_max_delay\s} $line]} {
      if {![regexp {\s-from\s+\[get_clocks\s[^]]*\]\s+-to\s+\[get_clocks\s[^]]*\]} $line exception]} continue
      set line "set_false_path$exception"
    }
    uplevel #0 $line
  }
  set_propagated_clock [all_clocks]
}

proc arcs_clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
  }
  return [lsort -unique $ports]
}

# data inputs and outputs, without the clock ports and supplies
proc arcs_ports {} {
  set clocks [arcs_clock_ports]
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in {VDD VSS}} continue
    lappend inputs $name
  }
  set outputs {}
  foreach port [get_ports -filter "direction == output" *] { lappend outputs [get_full_name $port] }
  return [list $inputs $outputs]
}

proc arcs_value {value} {
  if {![string is double -strict $value] || !($value > -1e20 && $value < 1e20)} { return INF }
  return [format %.6f $value]
}

# Measure every port at each clock slew of clock_slews: outputs at each load step (loads is a dict
# of output -> list of loads, one list element per step), inputs at each data slew. Lines:
#   out NAME CLOCK_SLEW LOAD slack_max_rise slack_max_fall slack_min_rise slack_min_fall slew_rise slew_fall
#   in NAME CLOCK_SLEW DATA_SLEW slack_max_rise slack_max_fall slack_min_rise slack_min_fall
proc arcs_measure {file clock_slews data_slews loads} {
  lassign [arcs_ports] inputs outputs
  set clocks [get_ports [arcs_clock_ports]]
  set handle [open $file w]
  set steps [llength [lindex [dict values $loads] 0]]
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clocks
    for {set step 0} {$step < $steps} {incr step} {
      dict for {name list} $loads { set_load [lindex $list $step] [get_ports $name] }
      foreach name $outputs {
        if {![dict exists $loads $name]} continue
        set port [get_ports $name]
        set line "out $name $clock_slew [lindex [dict get $loads $name] $step]"
        foreach key {slack_max_rise slack_max_fall slack_min_rise slack_min_fall slew_max_rise slew_max_fall} {
          append line " [arcs_value [get_property $port $key]]"
        }
        puts $handle $line
      }
    }
    foreach data_slew $data_slews {
      set_input_transition $data_slew [get_ports $inputs]
      foreach name $inputs {
        set port [get_ports $name]
        set line "in $name $clock_slew $data_slew"
        foreach key {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          append line " [arcs_value [get_property $port $key]]"
        }
        puts $handle $line
      }
    }
  }
  close $handle
}

# netlist session: an output's maximum load is its driver's max_capacitance in the kit's Liberty,
# less the capacitance of the net inside the block (wire and pins); an input's capacitance is that
# of its net. An input without a load inside the block is left out (it has no arc).
proc arcs_net_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 6 $net
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    error "no capacitance of net $net: $report"
  }
  return [expr {$high eq "" ? $low : $high}]
}

proc arcs_driver_limit {liberty cell pin} {
  if {![info exists ::arcs_limits]} {
    set ::arcs_limits {}
    foreach file $liberty {
      set current ""
      set current_pin ""
      foreach line [split [arcs_read $file] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> current]} { set current_pin ""; continue }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> current_pin]} continue
        if {$current ne "" && $current_pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> limit]} {
          dict set ::arcs_limits $current/$current_pin $limit
        }
      }
    }
  }
  if {![dict exists $::arcs_limits $cell/$pin]} { error "no max_capacitance of $cell/$pin in the kit's Liberty" }
  return [dict get $::arcs_limits $cell/$pin]
}

# lines "output NAME MAX_LOAD DRIVER" and "input NAME CAPACITANCE" (pF)
proc arcs_limits {liberty} {
  lassign [arcs_ports] inputs outputs
  set text ""
  foreach name $outputs {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { error "output $name has [llength $drivers] drivers" }
    set cell [get_property [get_cells -of_objects $drivers] ref_name]
    set limit [arcs_driver_limit $liberty $cell [get_property $drivers lib_pin_name]]
    set_load 0 [get_ports $name]
    append text "output $name [format %.6f [expr {$limit - [arcs_net_capacitance [get_full_name $net]]}]] $cell\n"
  }
  foreach name $inputs {
    set net [get_nets $name]
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    append text "input $name [format %.6f [arcs_net_capacitance [get_full_name $net]]]\n"
  }
  return $text
}

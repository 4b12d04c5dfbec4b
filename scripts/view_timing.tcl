# usage: openroad -exit view_timing.tcl with AFB_HOME, AFB_ODB, AFB_SPEF, AFB_CORNER (slow, typical
# or fast), AFB_MODE (func, shift, or model for the Liberty view), AFB_CONSTRAINTS (afb, or afb_b
# for the B stepping), AFB_VIEW_DIR and AFB_VIEW_SOURCE (the database as the views name it)
set corner $::env(AFB_CORNER)
set mode $::env(AFB_MODE)
set out $::env(AFB_VIEW_DIR)
set constraints $::env(AFB_HOME)/constraints

# libraries of one corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow {slow_1p08V_125C slow_1p08V_125C} typical {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corners $corner] cells macros
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$macros.lib
}
read_db $::env(AFB_ODB)
read_spef $::env(AFB_SPEF)

proc write_file {name text} {
  set handle [open $name w]
  puts -nonewline $handle $text
  close $handle
}

proc ns {value} {
  return [format %.3f $value]
}

# Liberty view
# The clock port's driving cell would be counted into every arc of the model, so the constraints
# are read without it. The model leaves VDD and VSS as plain inputs; they become supply pins.
if {$mode eq "model"} {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc $out/afb_func_$corner.sdc
  rename ::set_driving_cell {}
  rename ::sdc_set_driving_cell ::set_driving_cell
  set_propagated_clock [all_clocks]

  # No timing query may run ahead of the model: after one, every clock-to-output arc came out
  # 69 ps longer than the timer's own path at the same load.
  # the model's pins, supplies and clock tree paths; scripts/view_characterize.tcl takes its arcs
  # from the netlist and writes the view
  set library $out/logs/timing_model_$corner.lib
  write_timing_model -library_name afb_$corner -cell_name afb $library
  set handle [open $library]
  set text [read $handle]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "$library has no nom_voltage" }
  set supplies 0
  foreach {name type} {VDD primary_power VSS primary_ground} {
    set plain "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    set supply "    pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }\n"
    incr supplies [regsub -all -- [string map {( \\( ) \\) . \\. \{ \\\{ \} \\\}} $plain] $text $supply text]
  }
  if {$supplies != 2} { error "$library: VDD and VSS not found as written by write_timing_model" }
  set levels "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
  if {![regsub {(\n  nom_voltage\s*:[^\n]*\n)} $text "\\1$levels" text]} { error "$library: no place for the voltage map" }
  write_file $library $text
  puts "wrote $library"
  exit
}

# sign-off constraints of the mode, with port budgets at the built tree
set sdc $constraints/$::env(AFB_CONSTRAINTS)_$mode.sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Each budget counts from the clock at a reference register near the mean arrival. OpenSTA takes
# that register's late arrival for -max and its early one for -min, so the numbers below do too:
# an input delay grows by the arrival and an output delay shrinks by it.
set reference {}
set notes {}
set latencies {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[lsearch $words -reference_pin] < 0} { error "$name: no clock tree in $::env(AFB_ODB)" }
  set pin [get_full_name [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]]
  set late [get_property [get_pins $pin] arrival_max_rise]
  set early [get_property [get_pins $pin] arrival_min_rise]
  dict set reference $name [list $late $early]
  lappend notes "# $name at $pin: late [ns $late] ns, early [ns $early] ns (register mean [ns [mean_clock_arrival $name]] ns)"

  # insertion delay at the flops and at the SRAM clock pins
  set flops {}
  set srams {}
  foreach sink [all_registers -clock $name -clock_pins] {
    set arrival [list [get_property $sink arrival_min_rise] [get_property $sink arrival_max_rise]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $sink]]
    if {[[$inst getMaster] isBlock]} { lappend srams {*}$arrival } else { lappend flops {*}$arrival }
  }
  set line "latency $mode $corner $name mean [ns [mean_clock_arrival $name]] reference [ns $early] [ns $late]"
  append line " flops [expr {[llength $flops] / 2}] [ns [tcl::mathfunc::min {*}$flops]] [ns [tcl::mathfunc::max {*}$flops]]"
  if {[llength $srams]} {
    append line " srams [expr {[llength $srams] / 2}] [ns [tcl::mathfunc::min {*}$srams]] [ns [tcl::mathfunc::max {*}$srams]]"
  }
  puts $line
  lappend latencies $line
}
write_file $out/logs/latency_${mode}_$corner.txt "[join $latencies \n]\n"

# standalone SDC: the mode's file with the project's files that it sources inlined, and the
# helper's budgets as numbers
proc file_path {expression file paths} {
  set expression [string map [list {[info script]} [list $file]] $expression]
  dict for {variable value} $paths {
    set expression [string map [list \$$variable $value] $expression]
  }
  return [file normalize [subst $expression]]
}

proc standalone {file reference} {
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set text ""
  set paths {}
  set arrivals {}
  lappend ::inlined [file tail $file]
  foreach line $lines {
    if {[regexp {^\s*#} $line]} {
      append text "$line\n"
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+(\[file\s.*\])\s*$} $line -> variable expression]} {
      dict set paths $variable [file_path $expression $file $paths]
      continue
    }
    if {[regexp {^\s*source\s+(.+?)\s*$} $line -> expression]} {
      set path [file_path $expression $file $paths]
      if {$path eq "/opt/signoff/sdc.tcl"} continue
      if {[file dirname $path] ne $::constraints} { error "$file: cannot inline $path" }
      append text [standalone $path $reference]
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      dict set arrivals $variable $clock
      continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.*)$} $line -> indent command variable side delay rest]} {
      if {![dict exists $arrivals $variable]} { error "$file: \$$variable is no at_mean_arrival result: $line" }
      set clock [dict get $arrivals $variable]
      lassign [dict get $reference $clock] late early
      set arrival [expr {$side eq "max" ? $late : $early}]
      set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      append text "$indent$command -clock $clock -$side [ns $delay] $rest\n"
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}|info script} $line] || [regexp {\$(\w+)} $line -> variable] && [dict exists $paths $variable]} {
      error "$file: no standalone form for: $line"
    }
    append text "$line\n"
  }
  return $text
}

set name afb_${mode}_$corner.sdc
set inlined {}
set body [standalone $sdc $reference]
set header "# $mode mode of afb at the $corner corner, written by scripts/view_timing.tcl from\n"
append header "# [join $inlined {, }] (constraints/) with the port delays as numbers. These count from\n"
append header "# the clock at a register near the mean arrival, measured on $::env(AFB_VIEW_SOURCE)\n"
append header "# at the $corner corner ([file tail $::env(AFB_SPEF)]):\n"
append body "\n# the delays above assume the built tree\nset_propagated_clock \[all_clocks\]\n"
regsub -all {\n{3,}} [string trimleft $body \n] "\n\n" body
write_file $out/$name "$header[join $notes \n]\n\n$body"
puts "wrote $out/$name"

# port slacks, for the read-back of the standalone file
set slacks ""
foreach port [get_ports *] {
  if {[[sta::sta_to_db_port $port] getSigType] in {POWER GROUND}} continue
  append slacks "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]\n"
}
write_file $out/logs/ports_${mode}_$corner.txt $slacks

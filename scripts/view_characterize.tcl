# usage: sta -exit view_characterize.tcl with AFB_HOME, AFB_VIEW_DIR, AFB_CORNER and AFB_RAW_LIB
# (the corner's model by write_timing_model); writes AFB_VIEW_DIR/afb_CORNER.lib
#
# write_timing_model gives each clock-to-output arc its output buffer's own delay table at the
# chip's load, without the wire inside the block, and each setup and hold arc one number at ideal
# slews. The view keeps the model's pins, supplies and clock tree paths, and takes every arc from
# the netlist with the same corner's SPEF instead, over the chip's range: clock-to-output by clock
# slew and load (1 fF to the pin's maximum capacitance), setup and hold by clock slew and data slew.
# Each table is raised by a margin, the worst shortfall of its interpolation at the midpoints of its
# grid, plus 1 ps.
source $::env(AFB_HOME)/scripts/view_arcs.tcl
set corner $::env(AFB_CORNER)
set views $::env(AFB_VIEW_DIR)
set raw $::env(AFB_RAW_LIB)
set library $views/afb_$corner.lib
set sdc $views/afb_func_$corner.sdc
set margin_fixed 0.001

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow {slow_1p08V_125C slow_1p08V_125C} typical {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corners $corner] cells macros
set liberty [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend liberty $kit/sg13g2_sram/lib/${sram}_$macros.lib
}
foreach file $liberty { read_liberty $file }
read_verilog $views/afb.v
link_design afb
read_spef $views/afb_$corner.spef
arcs_constraints $sdc

# the grid: 5 points on each axis, evenly from the low end to the high end, and the 4 midpoints
proc axis {low high} {
  set values {}
  for {set k 0} {$k <= 8} {incr k} { lappend values [format %.6f [expr {$low + ($high - $low) * $k / 8.0}]] }
  return $values
}
set slew_high [arcs_max_transition $sdc]
set slews [axis $arcs_slew_floor $slew_high]
set limits {}
set capacitances {}
foreach line [split [string trim [arcs_limits $liberty]] \n] {
  lassign $line kind name value
  if {$kind eq "output"} { dict set limits $name $value } else { dict set capacitances $name $value }
}
set loads {}
dict for {name limit} $limits { dict set loads $name [axis 0.001 $limit] }
set measured $views/logs/arcs_$corner.txt
set start [clock seconds]
arcs_measure $measured $slews $slews $loads
puts "measured [llength $slews] clock slews, [llength $slews] data slews and 9 loads of each output in [expr {[clock seconds] - $start}] s"

# values by arc: dict kind/name/quantity -> {k1 k2} -> value
set values {}
set columns {out {max_rise max_fall min_rise min_fall slew_rise slew_fall} in {max_rise max_fall min_rise min_fall}}
foreach line [split [string trim [arcs_read $measured]] \n] {
  lassign $line kind name first second
  set k1 [lsearch -exact $slews $first]
  set k2 [lsearch -exact [expr {$kind eq "out" ? [dict get $loads $name] : $slews}] $second]
  foreach quantity [dict get $columns $kind] value [lrange $line 4 end] {
    dict set values $kind/$name/$quantity "$k1 $k2" $value
  }
}

# whether the netlist has the path, at every point of the grid or at none
proc finite {points} {
  set count 0
  dict for {key value} $points {
    if {$value ne "INF"} { incr count }
  }
  if {$count && $count != [dict size $points]} { error "a path exists at some slews and loads only" }
  return [expr {$count > 0}]
}

# a 5 by 5 table from a 9 by 9 measurement, raised by its margin
proc table {points convert} {
  set full {}
  dict for {key value} $points { dict set full $key [apply $convert $value] }
  set shortfall 0.0
  for {set i 0} {$i <= 8} {incr i} {
    for {set j 0} {$j <= 8} {incr j} {
      set i0 [expr {$i / 2 * 2}]; set i1 [expr {min($i0 + 2, 8)}]
      set j0 [expr {$j / 2 * 2}]; set j1 [expr {min($j0 + 2, 8)}]
      set fi [expr {$i1 == $i0 ? 0.0 : ($i - $i0) / double($i1 - $i0)}]
      set fj [expr {$j1 == $j0 ? 0.0 : ($j - $j0) / double($j1 - $j0)}]
      set interpolated [expr {(1 - $fi) * (1 - $fj) * [dict get $full "$i0 $j0"] + $fi * (1 - $fj) * [dict get $full "$i1 $j0"] \
        + (1 - $fi) * $fj * [dict get $full "$i0 $j1"] + $fi * $fj * [dict get $full "$i1 $j1"]}]
      set shortfall [expr {max($shortfall, [dict get $full "$i $j"] - $interpolated)}]
    }
  }
  set margin [expr {$shortfall + $::margin_fixed}]
  set rows {}
  for {set i 0} {$i <= 8} {incr i 2} {
    set row {}
    for {set j 0} {$j <= 8} {incr j 2} { lappend row [format %.5f [expr {[dict get $full "$i $j"] + $margin}]] }
    lappend rows "\"[join $row {, }]\""
  }
  lappend ::margins $margin
  return $rows
}

proc index {values} {
  set grid {}
  foreach k {0 2 4 6 8} { lappend grid [format %.5f [lindex $values $k]] }
  return "\"[join $grid {, }]\""
}

proc group {indent name template index1 index2 rows} {
  set pad [string repeat " " $indent]
  set text "$pad$name\($template\) {\n$pad  index_1($index1);\n$pad  index_2($index2);\n"
  append text "$pad  values([join $rows ", \\\n$pad         "]);\n$pad}\n"
  return $text
}

# the model's related clock of each pin
set related {}
set pin ""
foreach line [split [arcs_read $raw] \n] {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} continue
  if {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} { dict set related $pin $clock }
}
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_full_name [lindex [get_property $clock sources] 0]] [get_property $clock period]
}

# the new timing groups of each pin
set margins {}
set arcs 0
set groups {}
lassign [arcs_ports] inputs outputs
foreach name $outputs {
  if {![dict exists $values out/$name/max_rise]} continue
  set tables {}
  foreach rf {rise fall} {
    if {![finite [dict get $values out/$name/max_$rf]]} continue
    if {![dict exists $related $name]} { error "the model has no arc of $name, the netlist has" }
    set period [dict get $periods [dict get $related $name]]
    set delay [table [dict get $values out/$name/max_$rf] [list value "expr {$period - \$value}"]]
    set slew [table [dict get $values out/$name/slew_$rf] {value {expr {$value}}}]
    append tables [group 8 cell_$rf afb_clock_to_output [index $slews] [index [dict get $loads $name]] $delay]
    append tables [group 8 ${rf}_transition afb_clock_to_output [index $slews] [index [dict get $loads $name]] $slew]
    incr arcs
  }
  if {$tables ne ""} {
    dict set groups $name "      timing() {\n        related_pin : \"[dict get $related $name]\";\n        timing_type : rising_edge;\n$tables      }\n"
  }
}
foreach name $inputs {
  if {![dict exists $values in/$name/max_rise]} continue
  set text ""
  foreach {type side convert} {hold_rising min {expr {-$value}} setup_rising max {expr {$period - $value}}} {
    set tables ""
    foreach rf {rise fall} {
      if {![finite [dict get $values in/$name/${side}_$rf]]} continue
      if {![dict exists $related $name]} { error "the model has no arc of $name, the netlist has" }
      set period [dict get $periods [dict get $related $name]]
      set rows [table [dict get $values in/$name/${side}_$rf] [list value [string map [list \$period $period] $convert]]]
      append tables [group 8 ${rf}_constraint afb_constraint [index $slews] [index $slews] $rows]
      incr arcs
    }
    if {$tables ne ""} {
      append text "      timing() {\n        related_pin : \"[dict get $related $name]\";\n        timing_type : $type;\n$tables      }\n"
    }
  }
  if {$text ne ""} { dict set groups $name $text }
}

# the model with the new timing groups, the limits and the templates
set text ""
set pin ""
set skip 0
set templates "  lu_table_template(afb_clock_to_output) {\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n  }\n"
append templates "  lu_table_template(afb_constraint) {\n    variable_1 : related_pin_transition;\n    variable_2 : constrained_pin_transition;\n  }\n"
set clocks [arcs_clock_ports]
foreach line [split [string trimright [arcs_read $raw] \n] \n] {
  if {[regexp {^  lu_table_template\(template_1\)} $line]} { append text $templates }
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    append text "$line\n"
    if {$pin in $clocks} {
      append text "      max_transition : [format %.4f $slew_high];\n"
    } elseif {[dict exists $limits $pin]} {
      append text "      max_capacitance : [format %.4f [dict get $limits $pin]];\n"
    } elseif {$pin in $inputs} {
      append text "      max_transition : [format %.4f $slew_high];\n"
    }
    continue
  }
  if {$pin ne "" && $pin ni $clocks} {
    if {[regexp {^      timing\(\) \{$} $line]} { set skip 1; continue }
    if {$skip} {
      if {$line eq "      \}"} { set skip 0 }
      continue
    }
    # an input shows its net inside the block; an output none, because its tables hold the wire
    if {[regexp {^(\s*capacitance\s*:\s*)([0-9.]+);$} $line -> head old]} {
      if {[dict exists $capacitances $pin]} {
        set line "$head[format %.4f [expr {max($old, [dict get $capacitances $pin])}]];"
      } elseif {[dict exists $limits $pin]} {
        set line "${head}0.0000;"
      }
    }
    if {$line eq "    \}"} {
      if {[dict exists $groups $pin]} { append text [dict get $groups $pin] }
      set pin ""
    }
  } elseif {$line eq "    \}"} {
    set pin ""
  }
  append text "$line\n"
}
set handle [open $library w]
puts -nonewline $handle $text
close $handle
set sorted [lsort -real $margins]
puts "wrote $library: $arcs tables from the netlist with afb_$corner.spef, clock and data slews [format %.4f $arcs_slew_floor] to [format %.4f $slew_high] ns, margins [format %.4f [lindex $sorted 0]] to [format %.4f [lindex $sorted end]] ns (median [format %.4f [lindex $sorted [expr {[llength $sorted] / 2}]]])"

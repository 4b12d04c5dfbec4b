# usage: openroad or sta -exit check_views.tcl, run by check_views.sh, with AFB_CHECK (terminals,
# lef, netlist, netlist_pg, liberty or sdc), AFB_VIEW_DIR, AFB_CHECK_DIR and, as the part needs
# them, AFB_ODB, AFB_CORNER and AFB_MODE; prints FAIL lines, then CHECK PASS or CHECK FAIL
set part $::env(AFB_CHECK)
set views $::env(AFB_VIEW_DIR)
set work $::env(AFB_CHECK_DIR)
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc verdict {} {
  puts [expr {$::failures ? "CHECK FAIL" : "CHECK PASS"}]
  exit
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc read_file {name} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

proc read_kit_lefs {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach sram $::srams {
    read_lef $::kit/sg13g2_sram/lef/$sram.lef
  }
}

proc read_kit_liberty {corner} {
  set corners {slow {slow_1p08V_125C slow_1p08V_125C} typical {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
  lassign [dict get $corners $corner] cells macros
  set files [list $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
  foreach sram $::srams {
    lappend files $::kit/sg13g2_sram/lib/${sram}_$macros.lib
  }
  foreach file $files { read_liberty $file }
  return $files
}

# The points of the check: each end of the chip's range and a point inside it that is on no grid
# of the views (0.3 of the way), for the clock slew, the data slew and each output's load.
proc check_points {corner limits} {
  set low $::arcs_slew_floor
  set high [arcs_max_transition $::views/afb_func_$corner.sdc]
  set slews [list [format %.6f $low] [format %.6f [expr {$low + 0.3 * ($high - $low)}]] [format %.6f $high]]
  set loads {}
  foreach line [split [string trim $limits] \n] {
    lassign $line kind name limit
    if {$kind eq "output"} { dict set loads $name [list 0.001000 [format %.6f [expr {0.001 + 0.3 * ($limit - 0.001)}]] [format %.6f $limit]] }
  }
  return [list $slews $loads]
}

# the database's terminals, {name {direction type}}, and the die in um
proc terminals {} {
  set found {}
  foreach line [split [read_file $::work/terminals.txt] \n] {
    switch [lindex $line 0] {
      pin { dict set found [lindex $line 1] [lrange $line 2 3] }
      die { set ::die [lrange $line 1 2] }
      instances { set ::instances [lindex $line 1] }
    }
  }
  return $found
}

proc supply {type} {
  return [expr {$type in {POWER GROUND}}]
}

# names missing from a view and names that the database lacks
proc compare {view names expected} {
  foreach name [lsort -dictionary [dict keys $expected]] {
    if {$name ni $names} { fail "$view lacks $name" }
  }
  foreach name [lsort -dictionary $names] {
    if {![dict exists $expected $name]} { fail "$view has $name, which the database lacks" }
  }
}

proc signals {expected} {
  return [dict filter $expected script {name value} { expr {![supply [lindex $value 1]]} }]
}

switch $part {
  terminals {
    read_db $::env(AFB_ODB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set text "die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]\n"
    set count 0
    foreach inst [$block getInsts] {
      foreach mterm [[$inst getMaster] getMTerms] {
        if {![supply [$mterm getSigType]]} { incr count; break }
      }
    }
    append text "instances $count\n"
    foreach bterm [$block getBTerms] {
      append text "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType]\n"
    }
    set handle [open $work/terminals.txt w]
    puts -nonewline $handle $text
    close $handle
    puts "[llength [$block getBTerms]] terminals, $count instances with signal pins"
  }

  lef {
    set expected [terminals]
    read_kit_lefs
    read_lef $views/afb.lef
    set master [[ord::get_db] findMaster afb]
    if {$master eq "NULL"} {
      fail "afb.lef: no macro afb"
      verdict
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    if {$size ne $::die} { fail "afb.lef: size $size um, the die is $::die um" }
    set names {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      lappend names $name
      if {![dict exists $expected $name]} continue
      lassign [dict get $expected $name] direction type
      if {[$mterm getIoType] ne $direction} { fail "afb.lef: $name is [$mterm getIoType], not $direction" }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
      }
      if {![llength $layers]} { fail "afb.lef: $name has no shape" }
      if {[supply $type]} {
        if {[$mterm getSigType] ne $type} { fail "afb.lef: $name has USE [$mterm getSigType], not $type" }
        if {"TopMetal1" ni $layers} { fail "afb.lef: $name has no TopMetal1 shape" }
      }
    }
    compare afb.lef $names $expected
    set obstructions {}
    foreach box [$master getObstructions] { lappend obstructions [[$box getTechLayer] getName] }
    puts "afb.lef: [llength $names] pins, obstructions on [lsort -unique $obstructions]"
  }

  netlist -
  netlist_pg {
    set expected [terminals]
    set file [dict get {netlist afb.v netlist_pg afb_pg.v} $part]
    if {$part eq "netlist"} { set expected [signals $expected] }
    read_kit_lefs
    read_verilog $views/$file
    link_design afb
    set block [ord::get_db_block]
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      lappend names $name
      if {[dict exists $expected $name] && [$bterm getIoType] ne [lindex [dict get $expected $name] 0]} {
        fail "$file: $name is [$bterm getIoType], not [lindex [dict get $expected $name] 0]"
      }
    }
    compare $file $names $expected
    set count [llength [$block getInsts]]
    if {$count != $::instances} { fail "$file: $count instances, the database has $::instances with signal pins" }
    if {$part eq "netlist_pg"} {
      set open 0
      foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
          if {[supply [$iterm getSigType]] && [$iterm getNet] eq "NULL"} { incr open }
        }
      }
      if {$open} { fail "$file: $open supply pins of instances are unconnected" }
    }
    puts "$file: [llength $names] ports, $count instances"
  }

  liberty {
    set corner $::env(AFB_CORNER)
    set file afb_$corner.lib
    set expected [terminals]
    read_liberty $views/$file
    set cell [sta::find_liberty_cell afb]
    if {$cell eq "NULL"} {
      fail "$file: no cell afb"
      verdict
    }

    # ports, bus bits expanded
    set names {}
    set supplies {}
    set buses {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} { lappend names [get_name [$bits next]] }
        $bits finish
      } elseif {[$port is_pwr_gnd]} {
        lappend supplies [get_name $port]
      } else {
        lappend names [get_name $port]
      }
    }
    $ports finish
    compare $file $names [signals $expected]
    foreach name {VDD VSS} {
      if {$name ni $supplies} { fail "$file: $name is no supply pin" }
    }

    # a wrapper that holds the view, with the database's signal ports
    set widths {}
    foreach name [dict keys [signals $expected]] {
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict set widths $bus [expr {[dict exists $widths $bus] ? max([dict get $widths $bus], $bit) : $bit}]
      } else {
        dict set widths $name ""
      }
    }
    set declarations {}
    set connections {}
    dict for {name top} $widths {
      set direction [dict get {INPUT input OUTPUT output INOUT inout} [lindex [dict get $expected [expr {$top eq "" ? $name : "$name\[0\]"}]] 0]]
      lappend declarations "  $direction [expr {$top eq "" ? "" : "\[$top:0\] "}]$name;"
      lappend connections ".$name\($name\)"
    }
    set wrapper $work/wrapper_$corner.v
    set handle [open $wrapper w]
    puts $handle "module afb_view_wrapper ([join [dict keys $widths] {, }]);\n[join $declarations \n]\n  afb u_afb ([join $connections {, }]);\nendmodule"
    close $handle
    read_verilog $wrapper
    link_design afb_view_wrapper

    # Clock to output at the sign-off load, from a clock edge at the port. With an ideal clock,
    # OpenSTA takes the view's insertion delay (its clock tree path) out of every arc.
    create_clock -name core_clk -period 7.142 [get_ports core_clk]
    create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
    set_propagated_clock [all_clocks]
    set_load 0.015 [all_outputs]
    set text ""
    set timed 0
    foreach port [get_ports -filter "direction == output" *] {
      foreach clock [all_clocks] {
        set path [find_timing_paths -unconstrained -from $clock -to $port -path_delay max]
        if {$path eq ""} continue
        append text "[get_full_name $port] [get_name $clock] [get_property [lindex [get_property $path points] end] arrival]\n"
        incr timed
      }
    }
    set handle [open $work/clock_to_output_$corner.txt w]
    puts -nonewline $handle $text
    close $handle
    if {!$timed} { fail "$file: no output is timed from a clock" }
    puts "$file: [llength $names] signal pins, supplies $supplies, $timed outputs timed from a clock"

    # Every arc against the netlist with the corner's SPEF (part arcs), under the same test
    # constraints, at both ends of the chip's loads and slews and inside: no slack of the view may
    # be larger than the netlist's (a clock to output, setup or hold that is faster or less
    # pessimistic), and no output transition smaller.
    source $::env(AFB_HOME)/scripts/view_arcs.tcl
    if {![file exists $work/arcs_netlist_$corner.txt]} {
      fail "no arcs of the netlist in $work/arcs_netlist_$corner.txt"
      verdict
    }
    set limits [read_file $work/limits_$corner.txt]
    arcs_constraints $views/afb_func_$corner.sdc
    lassign [check_points $corner $limits] slews loads
    arcs_measure $work/arcs_view_$corner.txt $slews $slews $loads
    set view {}
    foreach line [split [string trim [read_file $work/arcs_view_$corner.txt]] \n] {
      dict set view [lrange $line 0 3] [lrange $line 4 end]
    }
    set columns {out {max_rise max_fall min_rise min_fall slew_rise slew_fall} in {max_rise max_fall min_rise min_fall}}
    set faster 0
    set compared 0
    set margins {}
    set late 0.0
    foreach line [split [string trim [read_file $work/arcs_netlist_$corner.txt]] \n] {
      set key [lrange $line 0 3]
      lassign $key kind name first second
      if {![dict exists $view $key]} {
        fail "$file: $kind $name not measured at $first $second"
        continue
      }
      set values [lrange $line 4 end]
      foreach column [dict get $columns $kind] netlist $values model [dict get $view $key] {
        if {$netlist eq "INF"} continue
        # an output's transition counts where the netlist times the output from a clock
        if {[string match slew_* $column] && [lindex $values [lsearch [dict get $columns out] max_[string range $column 5 end]]] eq "INF"} continue
        set what [dict get {out,max "clock to output" out,min "clock to output (early)" out,slew "output transition" in,max setup in,min hold} $kind,[lindex [split $column _] 0]]
        set where "[expr {$kind eq "out" ? "clock slew $first ns, load $second pF" : "clock slew $first ns, data slew $second ns"}]"
        if {$model eq "INF"} {
          fail "$file: $name has no $what [lindex [split $column _] 1] arc, the netlist has ($where)"
          incr faster
          continue
        }
        # slacks: the view's must not be larger; transitions: the view's must not be smaller
        set pessimism [expr {[string match slew_* $column] ? $model - $netlist : $netlist - $model}]
        if {$kind eq "out" && [string match min_* $column]} {
          # one table serves the late and the early clock to output: the early side is reported
          set late [expr {max($late, -$pessimism)}]
          continue
        }
        incr compared
        lappend margins [list $pessimism $what $name $first $second]
        if {$pessimism < -0.000001} {
          incr faster
          if {$faster <= 20} {
            fail "$file: $name $what [lindex [split $column _] 1] [format %.1f [expr {-1000 * $pessimism}]] ps faster than the netlist with afb_$corner.spef ($where)"
          }
        }
      }
    }
    if {$faster > 20} { fail "$file: [expr {$faster - 20}] more arcs faster than the netlist" }

    # the view's limits: no output may take more load than its driver allows, and no input may
    # show less capacitance than its net inside the block
    set text [read_file $views/$file]
    foreach line [split [string trim $limits] \n] {
      lassign $line kind name value
      set pattern "pin\\(\"[string map {[ \\[ ] \\]} $name]\"\\) .(\[^\}\]*)"
      if {![regexp $pattern $text -> body]} continue
      if {$kind eq "output"} {
        if {![regexp {max_capacitance : ([0-9.]+);} $body -> limit]} { fail "$file: $name has no max_capacitance"
        } elseif {$limit > $value + 0.00005} { fail "$file: $name max_capacitance $limit pF, its driver allows [format %.4f $value] pF" }
      } elseif {[regexp {capacitance : ([0-9.]+);} $body -> capacitance] && $capacitance < $value - 0.00005} {
        fail "$file: $name capacitance $capacitance pF, its net has [format %.4f $value] pF"
      }
    }

    # the remaining error: how much later or more pessimistic the view is, by kind
    set summary {}
    foreach what {"clock to output" "output transition" setup hold} {
      set list [lsort -real [lmap item $margins {if {[lindex $item 1] ne $what} continue; lindex $item 0}]]
      if {![llength $list]} continue
      set ends [lsort -real [lmap item $margins {if {[lindex $item 1] ne $what || [lindex $item 3] != [lindex $slews 0] || ([lindex $item 4] != [lindex $slews 0] && [lindex $item 4] != 0.001)} continue; lindex $item 0}]]
      lappend summary "$what [format %.1f [expr {1000 * [lindex $list 0]}]] to [format %.1f [expr {1000 * [lindex $list end]}]] ps (median [format %.1f [expr {1000 * [lindex $list [expr {[llength $list] / 2}]]}]], at the low ends median [format %.1f [expr {1000 * [lindex $ends [expr {[llength $ends] / 2}]]}]])"
    }
    puts "$file: $compared arc values at [llength $slews] clock slews ([join $slews {, }] ns) and 3 loads or data slews against afb.v with afb_$corner.spef, $faster faster; the view is slower or more pessimistic by [join $summary {; }]; its early clock to output is later than the netlist's by up to [format %.1f [expr {1000 * $late}]] ps"
  }

  arcs {
    # the netlist with the corner's SPEF at the check's points of the chip's range
    source $::env(AFB_HOME)/scripts/view_arcs.tcl
    set corner $::env(AFB_CORNER)
    set liberty [read_kit_liberty $corner]
    read_verilog $views/afb.v
    link_design afb
    read_spef $views/afb_$corner.spef
    arcs_constraints $views/afb_func_$corner.sdc
    set limits [arcs_limits $liberty]
    set handle [open $work/limits_$corner.txt w]
    puts -nonewline $handle $limits
    close $handle
    lassign [check_points $corner $limits] slews loads
    arcs_measure $work/arcs_netlist_$corner.txt $slews $slews $loads
    puts "afb.v with afb_$corner.spef: [dict size $loads] outputs at loads [lindex [dict values $loads] 0 0] pF to their maximum, slews [join $slews {, }] ns"
  }

  sdc {
    set corner $::env(AFB_CORNER)
    set mode $::env(AFB_MODE)
    set file afb_${mode}_$corner.sdc
    read_kit_liberty $corner
    read_verilog $views/afb.v
    link_design afb

    # parasitics: every driver with a load annotated
    sta::redirect_string_begin
    read_spef $views/afb_$corner.spef
    set warnings [sta::redirect_string_end]
    if {[string trim $warnings] ne ""} { fail "afb_$corner.spef: [string trim $warnings]" }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unloaded 0
    foreach line [split $report \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        fail "afb_$corner.spef: unannotated driver $name not found in the netlist"
        continue
      }
      set loads [expr {$net in {"" NULL} ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
      if {[llength $loads]} { fail "afb_$corner.spef: the net of $name has [llength $loads] loads and no parasitics" } else { incr unloaded }
    }

    # the constraints stand alone and load without a warning
    set text [read_file $views/$file]
    foreach line [split $text \n] {
      if {[regexp {^\s*source\s} $line] || [regexp {^[^#]*/opt/} $line]} { fail "$file reads another file: $line" }
    }
    sta::redirect_string_begin
    read_sdc $views/$file
    set warnings [sta::redirect_string_end]
    if {[string trim $warnings] ne ""} { fail "$file: [string trim $warnings]" }

    # every port's worst slack as under the sign-off constraints
    set reference $views/logs/ports_${mode}_$corner.txt
    if {![file exists $reference]} {
      fail "no port slacks of the sign-off constraints in $reference"
      verdict
    }
    set compared 0
    set worst 0.0
    foreach line [split [string trim [read_file $reference]] \n] {
      lassign $line name setup hold
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        fail "$file: port $name of the sign-off timing is not in afb.v"
        continue
      }
      foreach side {max min} expected [list $setup $hold] {
        set slack [get_property $port slack_$side]
        if {[regexp {^-?[0-9]} $expected] && [regexp {^-?[0-9]} $slack]} {
          set difference [expr {abs($slack - $expected)}]
          set worst [expr {max($worst, $difference)}]
          if {$difference > 0.002} { fail "$file: $name slack_$side [format %.4f $slack], sign-off constraints [format %.4f $expected]" }
        } elseif {$slack ne $expected} {
          fail "$file: $name slack_$side $slack, sign-off constraints $expected"
        }
        incr compared
      }
    }
    puts "$file: $compared port slacks compared, largest difference [format %.4f $worst] ns; afb_$corner.spef: $unloaded unannotated drivers, none loaded"
  }

  default {
    fail "no part $part"
  }
}
verdict

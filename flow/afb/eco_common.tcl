# Procedures shared by the route ECO (flow/afb/eco_route.tcl) and the B stepping's ECO
# (flow/afb/eco_b.tcl). They use ::afb_eco_spef for the extracted parasitics.

# the SRAM pins' protection diodes, which each round checks again after its legalization
source $::env(AFB_HOME)/flow/afb/sram_diodes.tcl

# Extract the routed database in a session of its own (flow/afb/extract.tcl), then read the
# result at each corner with the capacitance scale of AFB_CAP_SCALE (corner=factor, written into
# the SPEF's C_UNIT): the interconnect corners that sign-off extracts.
proc afb_eco_extract {odb} {
  set ::env(AFB_EXTRACT_ODB) $odb
  set ::env(AFB_EXTRACT_SPEF) $::afb_eco_spef
  exec openroad -no_init -no_splash -exit $::env(AFB_HOME)/flow/afb/extract.tcl \
    > $::env(LOG_DIR)/5_2_eco_extract.log 2>@1
  # With ::afb_eco_estimate set, every net first gets a placement estimate, which the SPEF then
  # replaces: a net that a repair makes or changes later is estimated again from its placement
  # instead of falling back to wire-load models (EST-0027), which see no wire at all. The B trial
  # on the fifth pass's database put a sg13g2_buf_1 on a 567 um wire that way (1.94 ns of slew).
  if {[info exists ::afb_eco_estimate] && $::afb_eco_estimate} {
    estimate_parasitics -placement
  }
  set handle [open $::afb_eco_spef]
  set spef [read $handle]
  close $handle
  foreach item $::env(AFB_CAP_SCALE) {
    lassign [split $item =] corner scale
    if {![regsub {\n\*C_UNIT 1 PF\n} $spef "\n*C_UNIT $scale PF\n" scaled]} {
      error "eco: $::afb_eco_spef has no C_UNIT of 1 PF"
    }
    set file [file rootname $::afb_eco_spef]_$corner.spef
    set handle [open $file w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $file
  }
}

proc afb_eco_report {tag} {
  puts "eco $tag:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# The ECO's own view at its end: no pin over a slew, capacitance or fanout limit at any corner
# loaded, and no negative setup or hold slack; else the stage fails. The B ECO of the build of
# beaba7a ended its third and last round with two pins over 0.9 ns in its own view and wrote the
# database anyway, and B's sign-off run failed on them.
proc afb_eco_require_clean {tag} {
  # the report first: without it, the fanout count crashed a session of its own (signal 11 in
  # sta::CheckFanouts::check); its violators must agree with the counts
  sta::with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  }
  puts -nonewline $report
  set listed [regexp -all -line {\(VIOLATED\)\s*$} $report]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco %s end: %d slew, %d capacitance and %d fanout violations; setup %+.3f ns, hold %+.3f ns" \
    $tag $slew $capacitance $fanout $setup $hold]
  if {$listed != $slew + $capacitance + $fanout} {
    error "eco $tag: report_check_types lists $listed violators, the counts give [expr {$slew + $capacitance + $fanout}]"
  }
  if {$slew || $capacitance || $fanout || $setup < 0 || $hold < 0} {
    error "eco $tag: the ECO ends with violations in its own view"
  }
}

# instance master and location, and each net's pins, to find what a repair touched
proc afb_eco_snapshot {} {
  set insts [dict create]
  foreach inst [[afb_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[afb_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# nets whose pins changed, or whose cells moved or changed master, and nets that lost their wires
# (the route ECO of b40c616's build found, in its third round, two hold endpoints that the repair
# mended with no change that stayed, and a net without a wire after it)
proc afb_eco_touched {before} {
  lassign $before insts nets
  set touched [dict create]
  foreach net [[afb_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set iname [$inst getName]
      lappend pins "$iname/[[$iterm getMTerm] getName]"
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $insts $iname] || [dict get $insts $iname] ne $now} { set moved 1 }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      dict set touched $name $net
    } elseif {[llength $pins] > 1 && [$net getWire] eq "NULL" && ![$net isSpecial]} {
      puts "eco: $name has no wire"
      dict set touched $name $net
    }
  }
  return [dict values $touched]
}

# legalize the new and resized cells alone: every other cell is locked where it is
# A tie cell stays where global placement put it when its flop is moved later (the SRAM read
# registers), and the third pass's sign-off found 1.217 ns of slew on one such reset tie 410 um
# long. A tie cell whose load sees over 1 ns goes next to that load.
proc afb_eco_ties {} {
  set moved 0
  foreach inst [[afb_block] getInsts] {
    if {![string match {sg13g2_tie*} [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} continue
    set loads [afb_net_loads $net]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {[get_property $pin slew_max] <= 1.0} continue
    $inst setLocation {*}[[$load getInst] getLocation]
    incr moved
  }
  puts "eco: $moved tie cells moved to their loads"
}

# The SRAM's timing tables end at an input slew of 0.595 ns, which sign-off takes as the pin's
# limit while the Liberty's max_transition says 1 ns, so the repairs above never see it. A pin
# over AFB_SRAM_PIN_SLEW gets a buffer of its own beside it.
proc afb_eco_sram_pins {limit} {
  set added 0
  foreach macro [afb_macros] {
    set inst [lindex $macro 2]
    set keepout [afb_keepout $inst]
    set edge [afb_pin_edge $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      if {[get_property $pin slew_max] <= $limit} continue
      set box [$iterm getBBox]
      set x [afb_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [afb_um [expr {$edge eq "bottom" ? [lindex $keepout 1] - [afb_dbu 2] : [lindex $keepout 3] + [afb_dbu 2]}]]
      incr added
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list $x $y] \
        -buffer_name afb_sram_pin_buf_$added -net_name afb_sram_pin_net_$added
    }
  }
  puts "eco: $added SRAM input pins over $limit ns given a buffer"
}

# Cells whose master matches a pattern in movable stay free to move as well. With only (a list of
# instance names) given, every other cell is locked.
proc afb_eco_legalize {before {movable {}} {only -}} {
  lassign $before insts nets
  set locked {}
  if {$only ne "-"} {
    set free [dict create]
    foreach name $only { dict set free $name 1 }
    foreach inst [[afb_block] getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst [expr {$only eq "-" ? [[afb_block] getInsts] : {}}] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [[$inst getMaster] getName]
    set free 0
    foreach pattern $movable {
      if {[string match $pattern $master]} { set free 1 }
    }
    if {$free} continue
    set name [$inst getName]
    if {![dict exists $insts $name]} continue
    if {[dict get $insts $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# the touched nets lose their wires and are routed again, inside an incremental global route
# that the caller started
proc afb_eco_route {touched route_args} {
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  global_connect
  detailed_route {*}$route_args
  write_db $::env(RESULTS_DIR)/5_2_eco_routed.odb
  afb_eco_antennas $route_args
}

# Rerouted nets can break the antenna rules again, so antenna repair and detailed routing repeat
# until check_antennas finds no net, for AFB_ECO_ANTENNA_PASSES passes at most (default 6). The
# diodes' nets are routed within an incremental global route that accepts congestion like the one
# above: without it the detailed router refuses the guides (DRT-0352).
#
# The repair legalizes each diode itself, and among the decoupling cells the nearest free site can
# be far from the gate. In the release build of b5e7c0c the B ECO's three passes each inserted a
# diode on net28436 for g_lane[1].u_lane.u_event_gate.u_cell/SCE; the one left in the database
# (ANTENNA_140) stood 35 um right of the gate and a row below it, and the gate's Metal3 ratio
# stayed at 487.82 (limit 200). So from the second pass on, the new
# diodes of a net that still breaks the rule go beside its violating gate (afb_eco_place_new, which
# clears decoupling cells), and the nets that this touches are routed again.
#
# The ECO scripts end with afb_eco_antenna_record, whose count the make targets require to be 0.
proc afb_eco_antennas {route_args {first_beside 2}} {
  set passes [expr {[info exists ::env(AFB_ECO_ANTENNA_PASSES)] ? $::env(AFB_ECO_ANTENNA_PASSES) : 6}]
  set report $::env(REPORTS_DIR)/5_eco_antenna.rpt
  for {set pass 1} {1} {incr pass} {
    set count [check_antennas -report_file $report]
    if {!$count || $pass > $passes} break
    set pins [afb_antenna_pins $report $count]
    puts "eco antenna pass $pass: $count nets: [dict keys $pins]"
    set before [afb_eco_snapshot]
    global_route -start_incremental -allow_congestion
    repair_antennas
    set split 0
    if {[info exists ::afb_eco_clock_split] && $::afb_eco_clock_split} {
      set split [afb_eco_clock_fanout 8 $before $pins]
    }
    if {$pass >= $first_beside || $split} {
      if {$pass >= $first_beside} { afb_eco_diodes_beside $before $pins }
      set left [afb_eco_place_new $before 150]
      afb_eco_legalize $before {} $left
      foreach net [afb_eco_touched $before] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
    }
    global_route -end_incremental -allow_congestion
    global_connect
    detailed_route {*}$route_args
  }
  puts "eco antenna: $count nets left after [expr {$pass - 1}] passes"
  return $count
}

# the ECO's last word on antennas, whether or not it routed: check_antennas on the final
# database, written to REPORTS_DIR/5_eco_antenna.txt as "antenna nets left: N"
proc afb_eco_antenna_record {} {
  set count [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antenna.rpt]
  set handle [open $::env(REPORTS_DIR)/5_eco_antenna.txt w]
  puts $handle "antenna nets left: $count"
  close $handle
}

# the violating pins of each net in a check_antennas report, as a dict of net to {inst mterm}
# pairs; an error when the nets found differ from the count that check_antennas gave
proc afb_antenna_pins {report count} {
  set pins [dict create]
  set net {}
  set pin {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin {}
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+) \(} $line -> inst mterm]} {
      set pin [list $inst $mterm]
      continue
    }
    if {[string match {*(VIOLATED)*} $line]} {
      if {$net eq {} || $pin eq {}} {
        close $handle
        error "eco: antenna report $report: a violation outside a net and pin: $line"
      }
      if {![dict exists $pins $net] || $pin ni [dict get $pins $net]} { dict lappend pins $net $pin }
    }
  }
  close $handle
  if {[dict size $pins] != $count} {
    error "eco: antenna report $report names [dict size $pins] nets, check_antennas found $count"
  }
  return $pins
}

# each diode added since the snapshot on a net of pins (afb_antenna_pins) goes onto the place of
# the nearest of that net's violating gates, for afb_eco_place_new to find it a site beside it
proc afb_eco_diodes_beside {before pins} {
  set insts [lindex $before 0]
  set block [afb_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $insts [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || ![dict exists $pins [$net getName]]} continue
    lassign [$inst getLocation] x y
    set best {}
    foreach pin [dict get $pins [$net getName]] {
      set gate [$block findInst [lindex $pin 0]]
      if {$gate eq "NULL"} { error "eco: antenna report names no instance [lindex $pin 0]" }
      lassign [$gate getLocation] gx gy
      set d [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$best eq {} || $d < $best_d} { set best [list $gx $gy]; set best_d $d }
    }
    $inst setLocation {*}$best
    incr moved
    puts "eco antenna: [$inst getName] on [$net getName] goes beside the gate at [afb_um [lindex $best 0]] [afb_um [lindex $best 1]] um, from [afb_um [expr {$best_d}]] um away"
  }
  puts "eco antenna: $moved new diodes put beside their gates"
}

# Antenna repair counts no fanout: global route's repair put a diode on a clock net that already
# had the kit's limit of 8 loads (clknet_0_g_lane[1].u_lane.event_clk in the build of b40c616), and
# check_antennas found that net clean without it once detailed routing had routed it.
#
# afb_eco_clock_diodes, before the ECO's first extraction: a clock net over the limit loses its
# diodes and its wire, so that the rounds route it again and their antenna passes judge the routed
# wire. (Removed later, after the extracted parasitics are read, a diode stops the next global
# routing with EST-0104; removed after global routing has started, it left that routing's antenna
# repair a dangling instance, and it crashed.) Returns the number of nets cleared.
set ::afb_clock_diodes_freed {}
proc afb_eco_clock_diodes {limit} {
  set cleared 0
  foreach net [[afb_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { lappend diodes [$iterm getInst] }
    }
    if {$loads <= $limit || ![llength $diodes]} continue
    foreach inst $diodes {
      puts "eco: clock net [$net getName] has $loads loads; diode [$inst getName] removed"
      lappend ::afb_clock_diodes_freed [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr cleared
  }
  # Antenna repair names a new diode ANTENNA_<count + 1>, so a gap in the numbers makes it name an
  # existing one, and it crashed (signal 11 in RepairAntennas::setDiodeLoc): the last diodes take
  # the freed names.
  foreach freed $::afb_clock_diodes_freed {
    set last {}
    foreach inst [[afb_block] getInsts] {
      if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] && ($last eq {} || $number > [lindex $last 0])} {
        set last [list $number $inst]
      }
    }
    if {$last ne {} && [lindex $last 0] > [string range $freed 8 end]} {
      puts "eco: [[lindex $last 1] getName] renamed $freed"
      [lindex $last 1] rename $freed
    }
  }
  puts "eco: $cleared clock nets over the fanout limit cleared of their diodes"
  return $cleared
}

# afb_eco_clock_fanout, in the route ECO's antenna passes (afb_eco_antennas with
# ::afb_eco_clock_split set): a clock net that the pass's repair took over the limit gets a second
# driver, a copy of its buffer beside it on the same input. The copy drives the net's violating
# gates (pins, from afb_antenna_pins) with the diodes that the pass added (before, from
# afb_eco_snapshot), so that each diode stays on the wire of the gate it protects; while the first
# driver keeps more than the limit, the copy takes its loads nearest to the violating gate too.
# Each load keeps one buffer between it and the tree above. A split that leaves either driver, or
# the buffers' input net, over the limit stops the stage.
#
# It edits the database alone, as the antenna repair does, before the round's next extraction:
# called at a round's start instead, after the extracted parasitics were read, its edit stopped the
# next timing query with EST-0104 (inconsistent parasitics state; the build of 24c1836, round 2,
# when round 1's antenna pass had put 7 diodes on clknet_0_g_lane[1].u_lane.event_clk, whose one
# violating gate had 318 on Metal3 against 200). Returns the number of nets split.
set ::afb_clock_fanout_copies 0
proc afb_eco_clock_fanout {limit before pins} {
  set block [afb_block]
  set old [lindex $before 0]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[$iterm getIoType] ne "INPUT"} continue
      lappend loads $iterm
    }
    if {[llength $loads] <= $limit} continue
    set name [$net getName]
    if {$driver eq "NULL"} { error "eco: clock net $name has [llength $loads] loads and no driver" }
    if {![dict exists $pins $name]} { error "eco: clock net $name has [llength $loads] loads and no violating gate in this pass" }
    set gates {}
    foreach pin [dict get $pins $name] { lappend gates [lindex $pin 0] }
    set moved {}
    set kept {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      set new_diode [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![dict exists $old [$inst getName]]}]
      if {$new_diode || [$inst getName] in $gates} {
        lappend moved $iterm
      } else {
        lappend kept $iterm
      }
    }
    # the first driver's loads nearest to the first violating gate follow it while it has too many
    lassign [[$block findInst [lindex $gates 0]] getLocation] gx gy
    set keyed {}
    foreach iterm $kept {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list [expr {abs($x - $gx) + abs($y - $gy)}] $iterm]
    }
    set kept {}
    foreach item [lsort -integer -index 0 $keyed] {
      if {[llength $loads] - [llength $moved] > $limit && [llength $moved] < $limit} {
        lappend moved [lindex $item 1]
      } else {
        lappend kept [lindex $item 1]
      }
    }
    if {[llength $moved] > $limit || [llength $kept] > $limit} {
      error "eco: clock net $name has [llength $loads] loads; a second driver would drive [llength $moved] and the first [llength $kept], against the limit of $limit"
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match {sg13g2_buf_*} [$master getName]]} { error "eco: clock net $name is driven by [$master getName], not a buffer" }
    set input [[$buffer findITerm A] getNet]
    set input_loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { incr input_loads }
    }
    if {$input_loads >= $limit} { error "eco: clock net [$input getName] has no room for a second driver of $name" }
    incr split
    set count [incr ::afb_clock_fanout_copies]
    set copy [odb::dbInst_create $block $master afb_clock_fanout_buf_$count]
    set branch [odb::dbNet_create $block afb_clock_fanout_net_$count]
    if {$copy eq "NULL" || $branch eq "NULL"} { error "eco: afb_clock_fanout_buf_$count or its net exists already" }
    $branch setSigType CLOCK
    $copy setLocation {*}[$buffer getLocation]
    $copy setOrient [$buffer getOrient]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $branch
    set diodes 0
    foreach iterm $moved {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
      $iterm disconnect
      $iterm connect $branch
    }
    puts "eco: clock net $name had [llength $loads] loads; [$copy getName] drives [llength $moved] of them (the violating gates $gates, $diodes diodes), the first driver [llength $kept]"
  }
  puts "eco: $split clock nets over the fanout limit given a second driver"
  return $split
}

# repair_timing -hold can leave a few endpoints in every round: in the route ECO of the build of
# 31ce859 it left the scan inputs of g_lane[1].u_lane.loop_ctx[11] and of
# g_lane[2].u_lane.u_ctx_sram.rdata_q[43] at -0.015 ns in rounds 2 to 4, and each time left their
# nets without wires, and after the repair the estimates that replaced their extracted wires showed
# no miss. So in each round, before the repairs, a register input under hold on the extracted
# wires, with over AFB_HOLD_LEFT_SETUP ns of setup slack (default 0.5), gets a delay cell of its
# own beside it; the repair then sees the rest.
proc afb_eco_hold_left {} {
  set setup_limit [expr {[info exists ::env(AFB_HOLD_LEFT_SETUP)] ? $::env(AFB_HOLD_LEFT_SETUP) : 0.5}]
  # every register data pin under hold, read before the netlist changes
  set ends {}
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold < 0} { lappend ends [list $pin [get_full_name $pin] $hold [get_property $pin slack_max]] }
  }
  set added 0
  foreach end $ends {
    lassign $end pin name hold setup
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
      error "eco: all_registers gave [get_full_name $pin], which is no register's pin"
    }
    if {$setup <= $setup_limit} {
      puts "eco: hold at $name left to the next round (setup slack $setup ns)"
      continue
    }
    incr added
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location [list [afb_um $x] [afb_um $y]] \
      -buffer_name afb_hold_left_$added -net_name afb_hold_left_net_$added
    puts "eco: hold at $name ([format %.3f $hold] ns) given afb_hold_left_$added"
  }
  puts "eco: $added register inputs under hold given a delay cell"
}

# A register hung straight from a trunk net far from its driver sees a slow clock edge. The fifth
# pass's sign-off read 175 ps at the typical corner on u_madi.symbol_q[9] (limit 150 ps), whose
# clock came 310 um from a tree buffer that also drives four leaf buffers. A register clock pin
# over AFB_CLOCK_SINK_SLEW at the slow corner gets a clock buffer of its own beside it.
proc afb_eco_clock_sinks {limit} {
  set added 0
  foreach inst [[afb_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    set pin [get_pins "[$inst getName]/CLK"]
    if {[get_property $pin slew_max] <= $limit} continue
    incr added
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list [afb_um $x] [afb_um $y]] \
      -buffer_name afb_clock_sink_buf_$added -net_name afb_clock_sink_net_$added
  }
  puts "eco: $added register clock pins over $limit ns given a clock buffer"
}

# repair_design in the ECO reads wire-load models (EST-0027), not the extracted SPEF, so it has no
# view in which some long nets fail: the fifth pass's place24732/A read 1.448 ns extracted and
# 0.432 ns estimated. A net whose extracted slew at a load is over AFB_NET_SLEW gets a buffer
# beside its driver that takes all its loads, or one for each 6 of them.
proc afb_eco_slew_nets {limit} {
  set added 0
  set nets 0
  foreach net [[afb_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver NULL
    set loads {}
    set located {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[$iterm getIoType] ne "INPUT"} continue
      set pin [get_pins $name]
      lappend loads $pin
      lappend located [list {*}[[$iterm getInst] getLocation] $pin]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$driver eq "NULL" || $worst <= $limit || ![llength $loads] || [llength [$net getBTerms]]} continue
    if {[[[$driver getInst] getMaster] isBlock]} continue
    lassign [[$driver getInst] getLocation] x y
    incr nets
    # The kit's fanout limit is 8, and antenna repair may add diodes to the new net later (the B
    # ECO's first round ended with 11 on one buffer): more than 6 loads are split by position
    # among several buffers.
    set placed [lsort -integer -index 0 $located]
    for {set first 0} {$first < [llength $placed]} {incr first 6} {
      set group {}
      foreach item [lrange $placed $first [expr {$first + 5}]] { lappend group [lindex $item 2] }
      incr added
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group -location [list [afb_um $x] [afb_um $y]] \
        -buffer_name afb_slew_buf_$added -net_name afb_slew_net_$added
    }
  }
  puts "eco: $nets nets over $limit ns at a load given $added buffers beside their driver"
}

# filler cells (sg13g2_fill_*) alone; the decoupling cells stay
proc afb_eco_remove_fill {} {
  set removed 0
  foreach inst [[afb_block] getInsts] {
    if {[string match {sg13g2_fill_*} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed filler cells removed, decoupling cells kept"
}

# A cell of the clock tree: one that is not a register and has a pin on a clock net (the tree's
# buffers, its clock gates and their loads that are not registers)
proc afb_eco_tree_cell {inst} {
  if {[string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]} { return 1 }
  if {[[$inst getMaster] isSequential]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Room for new and resized cells among the decoupling cells, which fill most of the free rows
# (flow/afb/decap.tcl). With every older cell locked, the legalizer found no site for three of the
# B ECO's buffers; with the decoupling cells free to move, 13,636 cells moved 100 mm in all and up
# to 513 um; with the cells around each new one free, it pushed neighbours up to 143 um away.
# So each new, resized or moved cell is placed here, at the first of these that serves:
#  a. a free stretch of a row within 10 um of where the repair put it, else such a stretch among
#     the logic cells alone, whose decoupling cells go;
#  b. as a, within 40 um;
#  c. its own place, in its row or the next, where the cells on one side shift by up to its width
#     (8 cells at most), and the nearest decoupling cells on that side go to make the room;
#  d. as c, shifting up to 60 cells; e. as a, within far um (a cell that the repair put where no
#     row is).
# Shifted cells count as moved. Cells that none of this places are left to the legalizer. The count
# of removed decoupling cells is kept in ::afb_eco_decaps_removed.
proc afb_eco_place_new {before far} {
  lassign $before insts nets
  set block [afb_block]
  set changed {}
  set changed_names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
    if {![dict exists $insts $name] || [dict get $insts $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
      dict set changed_names $name 1
    }
  }
  # row segments by their lower edge
  set segments [dict create]
  set orients [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
  }
  set base [tcl::mathfunc::min {*}[dict keys $segments]]
  # what stands on each row: {x0 x1 kind inst}, kind cell (one row high and free to shift), decap
  # or wall (macros, blockages, the clock tree's buffers and gates, which B's [frozen] keeps in
  # place: a trial that shifted them failed its clock_tree item on 11 of them, and the spare cells
  # of flow/afb/spares.tcl, which are FIRM)
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $changed_names [$inst getName]]} continue
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[string match {sg13g2_decap_*} [$master getName]]} {
      set kind decap
    } elseif {[$master getHeight] == $height && ![$master isBlock] && ![afb_eco_tree_cell $inst]
              && [$inst getPlacementStatus] ne "FIRM"} {
      set kind cell
    } else {
      set kind wall
    }
    set first [expr {$base + (([$box yMin] - $base) / $height) * $height}]
    for {set y $first} {$y < [$box yMax]} {incr y $height} {
      if {[dict exists $segments $y]} { dict lappend rows $y [list [$box xMin] [$box xMax] $kind $inst] }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {y list} $segments {
      if {$y + $height > [$box yMin] && $y < [$box yMax]} {
        dict lappend rows $y [list [$box xMin] [$box xMax] wall {}]
      }
    }
  }
  dict for {y list} $rows { dict set rows $y [lsort -integer -index 0 $list] }

  set removed 0
  set left {}
  set shifted 0
  set how [dict create stretch 0 cleared 0 shifted 0 left 0]
  set moved_max 0
  set near_dbu [afb_dbu 10]
  set far_dbu [afb_dbu $far]
  foreach inst $changed {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x0 y0
    set row0 [expr {$base + (($y0 - $base) / $height) * $height}]
    set done 0
    foreach pass {10 40 shift8 shift60 far} {
      if {[string match shift* $pass]} {
        set max_moves [string range $pass 5 end]
            # 3: shift the cells to one side of its place, in its own row or the next
            foreach k {0 1 -1} {
              set y [expr {$row0 + $k * $height}]
              if {![dict exists $rows $y]} continue
              set segment {}
              foreach g [dict get $segments $y] {
                lassign $g gx0 gx1
                if {$gx1 - $gx0 < $width} continue
                set d [expr {$x0 < $gx0 ? $gx0 - $x0 : ($x0 + $width > $gx1 ? $x0 + $width - $gx1 : 0)}]
                if {$d <= $near_dbu && ($segment eq {} || $d < $segment_d)} { set segment $g; set segment_d $d }
              }
              if {$segment eq {}} continue
              lassign $segment sx0 sx1
              set xs [expr {min(max($x0, $sx0), $sx1 - $width)}]
              set list {}
              foreach e [dict get $rows $y] {
                if {[lindex $e 1] > $sx0 && [lindex $e 0] < $sx1} { lappend list $e }
              }
              # entries whose centre is left of the new cell's centre stay on its left
              set i 0
              while {$i < [llength $list] && [lindex $list $i 0] + [lindex $list $i 1] <= 2 * $xs + $width} { incr i }
              foreach side {right left} {
                set moves {}
                set drops {}
                set ok 0
                if {$side eq "right"} {
                  set x [expr {$sx0 + (($xs - $sx0) / $site) * $site}]
                  if {$i > 0} { set x [expr {max($x, [lindex $list [expr {$i - 1}] 1])}] }
                  set x [expr {$sx0 + (($x - $sx0 + $site - 1) / $site) * $site}]
                  if {$x + $width > $sx1 || $x - $xs > $near_dbu} continue
                  set pos [expr {$x + $width}]
                  for {set j $i} {$j < [llength $list]} {incr j} {
                    lassign [lindex $list $j] ex0 ex1 kind einst
                    if {$ex0 >= $pos} break
                    if {$kind eq "decap"} { lappend drops $j; continue }
                    if {$kind eq "wall"} { set pos [expr {$sx1 + 1}]; break }
                    lappend moves [list $j $pos]
                    set pos [expr {$pos + $ex1 - $ex0}]
                  }
                  set ok [expr {$pos <= $sx1}]
                } else {
                  set xr [expr {$sx0 + (($xs + $width - $sx0 + $site - 1) / $site) * $site}]
                  if {$i < [llength $list]} { set xr [expr {min($xr, [lindex $list $i 0])}] }
                  set xr [expr {$sx0 + (($xr - $sx0) / $site) * $site}]
                  set x [expr {$xr - $width}]
                  if {$x < $sx0 || $xs - $x > $near_dbu} continue
                  set pos $x
                  for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
                    lassign [lindex $list $j] ex0 ex1 kind einst
                    if {$ex1 <= $pos} break
                    if {$kind eq "decap"} { lappend drops $j; continue }
                    if {$kind eq "wall"} { set pos [expr {$sx0 - 1}]; break }
                    set pos [expr {$pos - ($ex1 - $ex0)}]
                    lappend moves [list $j $pos]
                  }
                  set ok [expr {$pos >= $sx0}]
                }
                if {!$ok || [llength $moves] > $max_moves} continue
                set new $list
                foreach m $moves {
                  lassign $m j to
                  lassign [lindex $list $j] ex0 ex1 kind einst
                  $einst setLocation $to [lindex [$einst getLocation] 1]
                  lset new $j [list $to [expr {$to + $ex1 - $ex0}] $kind $einst]
                  incr shifted
                }
                foreach j [lsort -integer -decreasing $drops] {
                  odb::dbInst_destroy [lindex $list $j 3]
                  set new [lreplace $new $j $j]
                  incr removed
                }
                lappend new [list $x [expr {$x + $width}] cell $inst]
                # the row's entries outside the segment stay as they were
                set rest {}
                foreach e [dict get $rows $y] {
                  if {!([lindex $e 1] > $sx0 && [lindex $e 0] < $sx1)} { lappend rest $e }
                }
                dict set rows $y [lsort -integer -index 0 [concat $rest $new]]
                $inst setOrient [dict get $orients $y]
                $inst setLocation $x $y
                set moved_max [expr {max($moved_max, abs($x - $x0) + abs($y - $y0))}]
                dict incr how shifted
                set done 1
                break
              }
              if {$done} break
            }
      } else {
        set limit [expr {$pass eq "far" ? $far_dbu : [afb_dbu $pass]}]
        set reach [expr {$limit / $height + 1}]
            # 1 and 2 (and 4): a free stretch, first among everything, then among the logic cells alone
            foreach kinds {{cell decap wall} {cell wall}} step {stretch cleared} {
              set best {}
              set best_cost {}
              for {set k [expr {-$reach}]} {$k <= $reach} {incr k} {
                set y [expr {$row0 + $k * $height}]
                if {![dict exists $segments $y]} continue
                set taken {}
                if {[dict exists $rows $y]} {
                  foreach e [dict get $rows $y] {
                    if {[lindex $e 2] in $kinds} { lappend taken $e }
                  }
                }
                foreach segment [dict get $segments $y] {
                  lassign $segment sx0 sx1
                  set start $sx0
                  foreach e [concat $taken [list [list $sx1 $sx1 wall {}]]] {
                    lassign $e tx0 tx1
                    if {$tx1 <= $start} continue
                    set end [expr {min($tx0, $sx1)}]
                    set lo [expr {$sx0 + (($start - $sx0 + $site - 1) / $site) * $site}]
                    set hi [expr {$sx0 + (($end - $width - $sx0) / $site) * $site}]
                    if {$hi >= $lo} {
                      set x [expr {$sx0 + ((min(max($x0, $lo), $hi) - $sx0) / $site) * $site}]
                      if {$x < $lo} { set x $lo }
                      set cost [expr {abs($x - $x0) + abs($y - $y0)}]
                      if {$best_cost eq {} || $cost < $best_cost} {
                        set best [list $x $y]
                        set best_cost $cost
                      }
                    }
                    set start [expr {max($start, $tx1)}]
                    if {$start >= $sx1} break
                  }
                }
              }
              if {$best ne {} && $best_cost <= $limit} {
                lassign $best x y
                set x1 [expr {$x + $width}]
                set kept {}
                foreach e [dict get $rows $y] {
                  lassign $e ex0 ex1 kind einst
                  if {$kind eq "decap" && $ex0 < $x1 && $ex1 > $x} {
                    odb::dbInst_destroy $einst
                    incr removed
                  } else {
                    lappend kept $e
                  }
                }
                lappend kept [list $x $x1 cell $inst]
                dict set rows $y [lsort -integer -index 0 $kept]
                # the orientation first: setOrient keeps the origin, not the lower left corner
                $inst setOrient [dict get $orients $y]
                $inst setLocation $x $y
                set moved_max [expr {max($moved_max, $best_cost)}]
                dict incr how $step
                set done 1
                break
              }
            }
      }
      if {$done} break
    }
    if {!$done} {
      lappend left [$inst getName]
      dict incr how left
      puts [format "eco: %s (%s) at (%.2f %.2f) left to the legalizer" [$inst getName] [[$inst getMaster] getName] [afb_um $x0] [afb_um $y0]]
    }
  }
  if {![info exists ::afb_eco_decaps_removed]} { set ::afb_eco_decaps_removed 0 }
  incr ::afb_eco_decaps_removed $removed
  puts [format "eco: %d new or resized cells: %d on a free stretch, %d on one cleared of decoupling cells, %d by shifting %d cells beside them, %d left to the legalizer; %.1f um from where the repair put them at most; %d decoupling cells removed (%d so far)" \
    [llength $changed] [dict get $how stretch] [dict get $how cleared] [dict get $how shifted] $shifted \
    [dict get $how left] [afb_um $moved_max] $removed $::afb_eco_decaps_removed]
  return $left
}


# Signal nets with pins on both sides of an SRAM, north and south of it within its width. No
# vertical routing layer crosses a macro, so such a net goes round the macro's end, far outside
# its pins' box, and the incremental global route can fail on it (GRT-0183, heap underflow during
# 3D maze routing). The nets are made dont_touch, so that the repairs leave them as routed; the
# list is returned so that the caller can free them again.
proc afb_eco_keep_straddling {} {
  set macros {}
  foreach inst [[afb_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
    }
  }
  set kept {}
  foreach net [[afb_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial]} continue
    set points {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $points] < 4} continue
    foreach {x0 y0 x1 y1} $macros {
      set north 0
      set south 0
      foreach {x y} $points {
        if {$x < $x0 || $x > $x1} continue
        if {$y >= $y1} { set north 1 }
        if {$y <= $y0} { set south 1 }
      }
      if {$north && $south} {
        $net setDoNotTouch 1
        lappend kept [$net getName]
        break
      }
    }
  }
  puts "eco: [llength $kept] nets with pins north and south of an SRAM kept as routed"
  return $kept
}

# Procedures shared by the route ECO (flow/afb/eco_route.tcl) and the B stepping's ECO
# (flow/afb/eco_b.tcl). They use ::afb_eco_spef for the extracted parasitics.

# Extract the routed database in a session of its own (flow/afb/extract.tcl), then read the
# result at each corner with the capacitance scale of AFB_CAP_SCALE (corner=factor, written into
# the SPEF's C_UNIT): the interconnect corners that sign-off extracts.
proc afb_eco_extract {odb} {
  set ::env(AFB_EXTRACT_ODB) $odb
  set ::env(AFB_EXTRACT_SPEF) $::afb_eco_spef
  exec openroad -no_init -no_splash -exit $::env(AFB_HOME)/flow/afb/extract.tcl \
    > $::env(LOG_DIR)/5_2_eco_extract.log 2>@1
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

# nets whose pins changed, or whose cells moved or changed master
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

proc afb_eco_legalize {before} {
  lassign $before insts nets
  set locked {}
  foreach inst [[afb_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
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
  # Rerouted nets can break the antenna rules again. The diodes' nets are routed within an
  # incremental global route that accepts congestion like the one above: without it the
  # detailed router refuses the guides (DRT-0352).
  for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    global_route -start_incremental -allow_congestion
    repair_antennas
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
  }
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
# beside its driver that takes all its loads.
proc afb_eco_slew_nets {limit} {
  set added 0
  foreach net [[afb_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver NULL
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[$iterm getIoType] ne "INPUT"} continue
      set pin [get_pins $name]
      lappend loads $pin
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$driver eq "NULL" || $worst <= $limit || ![llength $loads] || [llength [$net getBTerms]]} continue
    if {[[[$driver getInst] getMaster] isBlock]} continue
    lassign [[$driver getInst] getLocation] x y
    incr added
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [afb_um $x] [afb_um $y]] \
      -buffer_name afb_slew_buf_$added -net_name afb_slew_net_$added
  }
  puts "eco: $added nets over $limit ns at a load given a buffer beside their driver"
}

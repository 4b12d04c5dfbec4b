proc afb_block {} {
  return [ord::get_db_block]
}

proc afb_dbu {microns} {
  return [expr {round($microns * [[afb_block] getDbUnitsPerMicron])}]
}

proc afb_um {dbu} {
  return [expr {double($dbu) / [[afb_block] getDbUnitsPerMicron]}]
}

# SRAM instances by role: {ctx LANE inst}, {state 0 inst}, {frame aes3|madi0|madi1 inst}
proc afb_macros {} {
  set found {}
  foreach inst [[afb_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- $master {
      RM_IHPSG13_1P_64x64_* {
        if {![regexp {g_lane\W*(\d+)\W+u_lane\W+u_ctx_sram} $name -> lane]} {
          error "context SRAM $name is outside a lane"
        }
        lappend found [list ctx $lane $inst]
      }
      RM_IHPSG13_1P_256x32_* {
        if {![string match {*u_checker?u_state_sram*} $name]} { error "state SRAM $name is outside the checker" }
        lappend found [list state 0 $inst]
      }
      RM_IHPSG13_2P_256x32_* {
        if {![regexp {u_writer\W+u_fb_(aes3|madi0|madi1)\W} $name -> source]} {
          error "frame buffer $name is outside the writer"
        }
        lappend found [list frame $source $inst]
      }
    }
  }
  return $found
}

proc afb_lane_count {} {
  set lanes 0
  foreach macro [afb_macros] {
    if {[lindex $macro 0] eq "ctx"} { incr lanes }
  }
  return $lanes
}

# pin edge of a bottom-pinned SRAM in its placed orientation
proc afb_pin_edge {inst} {
  switch [$inst getOrient] {
    R0 - MY { return bottom }
    MX - R180 { return top }
    default { error "[$inst getName] is rotated ([$inst getOrient])" }
  }
}

# keep-out around a macro: 40 um on its pin edge, 20 um on the others
proc afb_keepout {inst} {
  set box [$inst getBBox]
  set near [afb_dbu 20]
  set far [afb_dbu 40]
  set below [expr {[afb_pin_edge $inst] eq "bottom" ? $far : $near}]
  set above [expr {[afb_pin_edge $inst] eq "top" ? $far : $near}]
  return [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $below}] \
               [expr {[$box xMax] + $near}] [expr {[$box yMax] + $above}]]
}

# Each SRAM wrapper registers the read data at the macro's pins (doc/plan.rst). Global placement
# pulled a frame buffer's read register 370 um from its pin toward the router, and the extracted
# read path then missed by 0.65 ns with 0.5 pF on the pin's net. Each flop whose D is an SRAM
# output goes next to that pin, just outside the keep-out, for legalization to settle.
proc afb_place_read_registers {} {
  set moved 0
  foreach macro [afb_macros] {
    set inst [lindex $macro 2]
    set edge [afb_pin_edge $inst]
    set keepout [afb_keepout $inst]
    set y [expr {$edge eq "bottom" ? [lindex $keepout 1] - [afb_dbu 2] : [lindex $keepout 3] + [afb_dbu 2]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] ne "INPUT" || [[$load getMTerm] getName] ne "D"} continue
        set flop [$load getInst]
        if {[$flop getPlacementStatus] ni {PLACED}} continue
        $flop setLocation $x $y
        incr moved
        # the flop's own tie cells (an unused reset) go with it
        foreach input [$flop getITerms] {
          if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
          set driver [[$input getNet] getFirstOutput]
          if {$driver eq "NULL" || ![string match {sg13g2_tie*} [[[$driver getInst] getMaster] getName]]} continue
          if {[llength [afb_net_loads [$input getNet]]] == 1} { [$driver getInst] setLocation $x $y }
        }
      }
    }
  }
  puts "read registers: $moved moved to their SRAM pins"
  return $moved
}

# The tree builder balances each SRAM's clock pin with the registers by strings of delay
# buffers (5 or 6 of about 0.11 ns each at the slow corner), which put the frame buffers' clocks
# 0.78 ns after their read registers' clocks, on the path that binds. An SRAM's inputs have
# several ns to spare and its read data goes straight into a register, so its clock is better
# early: delay buffers whose branch clocks nothing but SRAM clock pins are taken out, and the
# top of each SRAM's own branch is hung above the delay and leaf buffers over it.
proc afb_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set out [$inst findITerm X]
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend sinks {*}[afb_clock_sinks [$out getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc afb_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

proc afb_is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc afb_advance_sram_clocks {} {
  # the macro-only branch above each SRAM clock pin: its delay buffers and its top
  set removable [dict create]
  set tops [dict create]
  foreach macro [afb_macros] {
    set inst [lindex $macro 2]
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set top $iterm
      while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set buffer [$driver getInst]
        if {![afb_is_buffer $buffer]} break
        set macro_only 1
        foreach sink [afb_clock_sinks $net] {
          if {![[[$sink getInst] getMaster] isBlock]} { set macro_only 0 }
        }
        if {!$macro_only} break
        if {[string match {delaybuf_*} [$buffer getName]] && [llength [afb_net_loads $net]] == 1} {
          dict set removable [$buffer getName] $buffer
        } else {
          set top [$buffer findITerm A]
        }
        set net [[$buffer findITerm A] getNet]
      }
      dict set tops "[[$top getInst] getName]/[[$top getMTerm] getName]" $top
    }
  }
  dict for {name buffer} $removable {
    set in [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm X] getNet]
    foreach load [afb_net_loads $out] {
      $load disconnect
      $load connect $in
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  # each top climbs over the delay and leaf buffers above it, within the fanout limit
  set moved 0
  dict for {name top} $tops {
    set net [$top getNet]
    set target $net
    while {[set driver [$target getFirstOutput]] ne "NULL"} {
      set buffer [$driver getInst]
      if {![afb_is_buffer $buffer] || ![regexp {^(delaybuf|clkbuf_leaf)_} [$buffer getName]]} break
      set above [[$buffer findITerm A] getNet]
      if {[llength [afb_net_loads $above]] >= 8} break
      set target $above
    }
    if {$target ne $net} {
      $top disconnect
      $top connect $target
      incr moved
    }
  }
  puts "SRAM clocks: [dict size $removable] delay buffers taken out, $moved branches hung higher"
  return [dict size $removable]
}

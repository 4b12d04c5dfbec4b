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

# Chains of at least $min buffers named $prefix*, each driving only the next: repair_timing can
# string dozens of them on one side path and then fail on it. Returns the names of all but the
# last buffer of each chain: the last one drives the chain's loads, which can be many (removed
# with the rest on a global-route database, it left a weak gate driving them: -9.3 ns).
proc afb_buffer_chains {prefix min} {
  set next [dict create]
  set fed [dict create]
  foreach inst [[afb_block] getInsts] {
    if {![string match "${prefix}*" [$inst getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    if {[llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    if {![string match "${prefix}*" [$load getName]]} continue
    dict set next [$inst getName] [$load getName]
    dict set fed [$load getName] 1
  }
  set names {}
  dict for {first second} $next {
    if {[dict exists $fed $first]} continue
    set chain [list $first]
    set name $first
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $min} { lappend names {*}[lrange $chain 0 end-1] }
  }
  return $names
}

# remove_buffers with no names strips every buffer, the clock tree too: never call it so
proc afb_remove_buffer_chains {prefix min} {
  set names [afb_buffer_chains $prefix $min]
  puts "buffer chains: [llength $names] $prefix buffers in chains of $min or more"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

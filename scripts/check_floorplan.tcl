# openroad -exit check_floorplan.tcl, with AFB_HOME, AFB_ODB and AFB_SYNTH_STAT set,
# and AFB_LEGAL on a legalized database
source $::env(AFB_HOME)/flow/afb/setup.tcl
source $::env(AFB_HOME)/flow/afb/scan.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc setting {file name} {
  set text [read [open $::env(AFB_HOME)/$file]]
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} { error "$file sets no $name" }
  return [string trim $value]
}

read_db $::env(AFB_ODB)
set block [afb_block]
set core [$block getCoreArea]
set x0 [afb_um [$core xMin]]
set y0 [afb_um [$core yMin]]
set x1 [afb_um [$core xMax]]
set y1 [afb_um [$core yMax]]
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]

# outline and utilization: the outline fixed at RTL freeze, 2.2 to 1, 54% of the synthesized area
set outline [setting flow/afb/config.mk CORE_AREA]
foreach name {x0 y0 x1 y1} want $outline {
  if {abs([set $name] - $want) > 0.01} { fail "core $name is [set $name] um, not $want as CORE_AREA sets it" }
}
set aspect [expr {$width / $height}]
if {abs($aspect - 2.2) > 0.05} { fail [format "core is %.2f to 1, not 2.2" $aspect] }
set stat [read [open $::env(AFB_SYNTH_STAT)]]
set stat [string range $stat [string last {=== afb ===} $stat] end]
if {![regexp {Chip area for module '\\afb': ([0-9.]+)} $stat -> synth_area]} { error "no chip area in $::env(AFB_SYNTH_STAT)" }
foreach {line count area} [regexp -all -inline -line {^\s+(\d+)\s+([0-9.E+]+)\s+sg13g2_buf_\d+$} $stat] {
  set synth_area [expr {$synth_area - $area}]
}
set start [expr {100.0 * $synth_area / ($width * $height)}]
if {abs($start - 54.0) > 1.0} { fail [format "synthesized area without buffers fills %.1f%% of the core, not 54%%" $start] }
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set placed [expr {$placed + [afb_um [$master getWidth]] * [afb_um [$master getHeight]]}]
}
puts [format "core %.1f x %.1f um, synthesized %.1f%%, placed %.1f%%" $width $height $start [expr {100.0 * $placed / ($width * $height)}]]

# macros: places and orientations
set lanes [afb_lane_count]
if {$lanes < 4 || $lanes > 6} { fail "$lanes lanes" }
set band [expr {$height / $lanes}]
set roles {}
foreach macro [afb_macros] {
  lassign $macro role key inst
  dict lappend roles $role $key
  set name [$inst getName]
  set box [$inst getBBox]
  set left [afb_um [$box xMin]]
  set right [afb_um [$box xMax]]
  set bottom [afb_um [$box yMin]]
  set top [afb_um [$box yMax]]
  switch $role {
    ctx {
      if {[$inst getOrient] ne "R0"} { fail "$name is [$inst getOrient], not R0 with pins down" }
      set band_top [expr {$y0 + ($key + 1) * $band}]
      if {$top > $band_top + 0.01 || $top < $band_top - 10.0} { fail "$name is not at the top of lane band $key" }
      if {abs($left - $x0 - 250.0) > 5.0} { fail "$name starts [expr {$left - $x0}] um into the core, not 250" }
    }
    state {
      if {[$inst getOrient] ne "R0"} { fail "$name is [$inst getOrient], not R0" }
      if {$top < $y1 - 5.0 || $left < $x0 + $width / 2} { fail "$name is not in the north-east" }
    }
    frame {
      set expected [dict get {aes3 MX madi0 R0 madi1 MX} $key]
      if {[$inst getOrient] ne $expected} { fail "$name is [$inst getOrient], not $expected" }
      set channel [expr {$x1 - $right}]
      if {$channel < 50.0 || $channel > 120.0} { fail "$name leaves a router channel of $channel um" }
    }
  }
}
set expected {}
for {set lane 0} {$lane < $lanes} {incr lane} { lappend expected $lane }
if {[lsort -integer [dict get $roles ctx]] ne $expected} { fail "context SRAMs for lanes [dict get $roles ctx]" }
if {[llength [dict get $roles state]] != 1} { fail "[llength [dict get $roles state]] state SRAMs" }
if {[lsort [dict get $roles frame]] ne {aes3 madi0 madi1}} { fail "frame buffers [dict get $roles frame]" }

# frame buffers: aes3 over madi0 over madi1, madi0 and madi1 facing one channel
foreach macro [afb_macros] {
  lassign $macro role key inst
  if {$role eq "frame"} { set frame_y($key) [afb_um [[$inst getBBox] yMin]] }
}
if {!($frame_y(aes3) > $frame_y(madi0) && $frame_y(madi0) > $frame_y(madi1))} { fail "frame buffers out of order" }

# MADI decoder: east of the context SRAMs, with the checker that reads its queues, not in the west
# strip. At least 90% of its flip-flops (u_madi*, the only cells of it that flat synthesis names)
# have their centre east of the context SRAMs' east edge.
set ctx_east [afb_um [$core xMin]]
foreach macro [afb_macros] {
  lassign $macro role key inst
  if {$role eq "ctx"} { set ctx_east [expr {max($ctx_east, [afb_um [[$inst getBBox] xMax]])}] }
}
set madi_flops 0
set madi_east 0
set madi_x 0.0
set madi_y 0.0
foreach inst [$block getInsts] {
  if {![string match u_madi* [$inst getName]]} continue
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
  set box [$inst getBBox]
  set x [afb_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [afb_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr madi_flops
  if {$x > $ctx_east} { incr madi_east }
  set madi_x [expr {$madi_x + $x}]
  set madi_y [expr {$madi_y + $y}]
}
if {!$madi_flops} {
  fail "no MADI decoder flip-flops (u_madi*)"
} else {
  puts [format "MADI decoder: %d of %d flip-flops (%.1f%%) east of the context SRAMs (x > %.1f um), centroid (%.0f, %.0f) um" \
    $madi_east $madi_flops [expr {100.0 * $madi_east / $madi_flops}] $ctx_east \
    [expr {$madi_x / $madi_flops}] [expr {$madi_y / $madi_flops}]]
  if {$madi_east < 0.9 * $madi_flops} {
    fail [format "MADI decoder: %d of %d flip-flops east of the context SRAMs, under 90%%" $madi_east $madi_flops]
  }
}

# keep-outs: a blockage covers each macro's halo, and no cell centre lies inside one
set keepouts {}
foreach macro [afb_macros] {
  set inst [lindex $macro 2]
  lassign [afb_keepout $inst] left bottom right top
  set left [expr {max($left, [$core xMin])}]
  set bottom [expr {max($bottom, [$core yMin])}]
  set right [expr {min($right, [$core xMax])}]
  set top [expr {min($top, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} { set covered 1 }
  }
  if {!$covered} { fail "no keep-out covers the halo of [$inst getName]" }
  lappend keepouts [list $left $bottom $right $top]
}
# Cells are held out of keep-outs once legal; global placement may still leave some inside.
set inside 0
foreach inst [expr {[info exists ::env(AFB_LEGAL)] ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      incr inside
      if {$inside <= 5} { puts "in a keep-out: [$inst getName]" }
    }
  }
}
if {$inside} { fail "$inside cells inside macro keep-outs" }

# pins: sides, bands and layers
set die [$block getDieArea]
proc pin_place {name} {
  global die
  set bterm [[afb_block] findBTerm $name]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { error "$name has [llength $pins] pins" }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [afb_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [afb_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == [$die xMin]} { set side west } elseif {[$box xMax] == [$die xMax]} { set side east
  } elseif {[$box yMin] == [$die yMin]} { set side south } elseif {[$box yMax] == [$die yMax]} { set side north
  } else { set side inside }
  return [list $side $x $y $layer]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_place $name] side x y layer
  if {$layer ni {Metal2 Metal3}} { fail "pin $name is on $layer" }
  if {[regexp {^aes_line\[(\d+)\]$} $name -> port]} {
    set lane [expr {($port * $lanes + $lanes - 1) / 32}]
    while {32 * $lane / $lanes > $port} { incr lane -1 }
    while {32 * ($lane + 1) / $lanes <= $port} { incr lane }
    if {$side ne "west" || $y < $y0 + $lane * $band || $y > $y0 + ($lane + 1) * $band} { fail "pin $name is off lane band $lane" }
  } elseif {[string match madi* $name]} {
    if {$side ne "west" || $y > $y0 + 0.5 * $band} { fail "pin $name is not at the south end of the west edge" }
  } elseif {[string match rtr_* $name]} {
    if {$side ne "east"} { fail "pin $name is on the $side edge" }
  } elseif {[string match ahb_* $name]} {
    if {$side ne "north" || $x < $x0 + 2.0 * $width / 3.0 - 1.0} { fail "pin $name is not over the east third" }
  } else {
    if {$side ne "south" || abs($x - ($x0 + $x1) / 2) > $width / 6} { fail "pin $name is not about the middle of the south edge" }
  }
}

# routing layers and grid: signals Metal2 to Metal5, TopMetal1 supply pins, nothing on TopMetal2
if {[setting flow/afb/config.mk MIN_ROUTING_LAYER] ne "Metal2" || [setting flow/afb/config.mk MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "routing layers are [setting flow/afb/config.mk MIN_ROUTING_LAYER] to [setting flow/afb/config.mk MAX_ROUTING_LAYER]"
}
set fastroute [read [open $::env(AFB_HOME)/flow/afb/fastroute.tcl]]
if {![regexp {set_routing_layers -signal Metal2-Metal5} $fastroute]} { fail "fastroute.tcl routes other layers" }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} { fail "signal [$net getName] on [[$shape getTechLayer] getName]" }
      }
    }
    continue
  }
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend pins [[$box getTechLayer] getName] }
    }
  }
  if {[lsort -unique $pins] ne "TopMetal1"} { fail "supply [$net getName] pins on [lsort -unique $pins]" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { fail "[$net getName] has a shape on TopMetal2"; break }
    }
  }
}
foreach macro [afb_macros] {
  set inst [lindex $macro 2]
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
        set overlap [expr {min([$wire xMax], [$box xMax]) - max([$wire xMin], [$box xMin])}]
        if {$overlap >= 0.9 * ([$box xMax] - [$box xMin]) && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr straps
        }
      }
    }
    if {$straps < 2} { fail "[$inst getName] has $straps Metal5 $name straps across it" }
  }
}

# scan: eight chains from scan_in to scan_out, 0 to 6 on core_clk and 7 on fabric_clk
proc next_load {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    }
    foreach iterm $loads {
      if {[string match scan_out_gate_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} { return $iterm }
    }
    if {[llength $loads] != 1} { return "NULL" }
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { return "NULL" }
    set net [[$buffer findITerm X] getNet]
  }
  return "NULL"
}
# the one flop whose D pin a flop's output feeds, scan inputs aside
proc data_successor {inst} {
  set found "NULL"
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {[[$iterm getMTerm] getName] ne "D" || $found ne "NULL"} { return "NULL" }
    set found [$iterm getInst]
  }
  return $found
}

# every load of a flop's output on one flop, its D and scan input
proc q_successor {inst} {
  set found [data_successor $inst]
  if {$found eq "NULL"} { return "NULL" }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $found} { return "NULL" }
  }
  return $found
}

# First stage of a synchronizer: data from the other clock, or a constant behind a raw reset
# port, and nothing but the next stage behind it. Held data that crosses is not one.
proc first_stage {inst domain} {
  if {[data_successor $inst] eq "NULL"} { return 0 }
  set data [[$inst findITerm D] getNet]
  set source [afb_net_source $data]
  if {$source ne "NULL"} { return [expr {[afb_clock_root [$source findITerm CLK]] ne $domain}] }
  set driver [$data getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return 0 }
  set reset [$inst findITerm RESET_B]
  return [expr {$reset ne "NULL" && [afb_port_driven [$reset getNet]]}]
}

proc afb_port_driven {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set chained 0
set first_stages 0
array set seen {}
for {set chain 0} {$chain < 8} {incr chain} {
  set domain [expr {$chain < 7 ? "core_clk" : "fabric_clk"}]
  set net [afb_port_net "scan_in\[$chain\]"]
  set order {}
  while 1 {
    set load [next_load $net]
    if {$load eq "NULL"} { fail "chain $chain breaks after [llength $order] flops"; break }
    set inst [$load getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      set out [[$inst findITerm X] getNet]
      for {set depth 0} {$depth < 4 && ![llength [$out getBTerms]]} {incr depth} {
        set loads {}
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} break
        set out [[[lindex $loads 0] findITerm X] getNet]
      }
      set ports [lmap bterm [$out getBTerms] {$bterm getName}]
      if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$chain\]"} { fail "chain $chain ends on $ports" }
      if {[[$inst findITerm B] getNet] ni [list [afb_port_net test_mode] [afb_inside_net test_mode]]} { fail "scan_out\[$chain\] is not held by test_mode" }
      break
    }
    if {[info exists seen([$inst getName])]} { fail "chain $chain meets [$inst getName] again"; break }
    set seen([$inst getName]) $chain
    set root [afb_clock_root [$inst findITerm CLK]]
    if {$root ne $domain} { fail "chain $chain holds [$inst getName] on $root" }
    lappend order $inst
    set net [[$inst findITerm Q] getNet]
  }
  incr chained [llength $order]
  puts "chain $chain: [llength $order] flops on $domain"

  # a synchronizer's first stage is followed by the stage that it feeds, so it never ends a chain
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {![first_stage $inst $domain]} continue
    incr first_stages
    set next [lindex $order [expr {$index + 1}]]
    if {$next eq "" || [q_successor $inst] ne $next} {
      fail "chain $chain goes on from the first synchronizer stage [$inst getName] to [expr {$next eq "" ? "scan_out" : [$next getName]}]"
    }
  }
}
puts "$first_stages first synchronizer stages on the chains"
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    incr flops
    if {![afb_is_scan_flop $inst]} { fail "[$inst getName] is not a scan flop" }
  }
}
if {$chained != $flops} { fail "$chained of $flops flops on chains" }

puts [expr {[llength $failures] ? "CHECK FAIL" : "CHECK PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]

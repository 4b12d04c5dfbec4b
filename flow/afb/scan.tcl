proc afb_is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc afb_scan_flops {} {
  set flops {}
  foreach inst [[afb_block] getInsts] {
    if {[afb_is_scan_flop $inst]} { lappend flops $inst }
  }
  return $flops
}

proc afb_port_net {name} {
  set bterm [[afb_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "port $name has no net" }
  return [$bterm getNet]
}

# swap every flop for its mux-D scan twin and hang its enable on scan_en
proc afb_scan_replace {} {
  scan_replace
  set enable [afb_port_net scan_en]
  set count 0
  foreach inst [afb_scan_flops] {
    [$inst findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops on scan_en"
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc afb_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the flop that a data net comes from, through buffers
proc afb_net_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    if {[afb_is_scan_flop $inst]} { return $inst }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "NULL" }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# the sole load of a flop's output when it is another flop's D pin
proc afb_sole_successor {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "NULL" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "NULL" }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || ![afb_is_scan_flop [$load getInst]]} { return "NULL" }
  return [$load getInst]
}

# serpentine position: 100 um strips west to east, alternately up and down
proc afb_serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set strip [expr {int([afb_um $x] / 100.0)}]
  set along [expr {$strip % 2 ? -$y : $y}]
  return [list $strip $along]
}

# Stitch chains by placed location: chains 0 to 6 in core_clk, chain 7 in fabric_clk.
# A flop whose output feeds only the next flop's D keeps that flop as its scan successor,
# so each synchronizer stage is followed by its next stage and never ends a chain.
proc afb_scan_stitch {} {
  set block [afb_block]
  set domains {}
  foreach inst [afb_scan_flops] {
    set root [afb_clock_root [$inst findITerm CLK]]
    if {$root ni {core_clk fabric_clk}} { error "scan: [$inst getName] has no clock port ($root)" }
    dict lappend domains $root $inst
    set domain_of([$inst getName]) $root
  }

  set chain 0
  foreach {domain chains} {core_clk 7 fabric_clk 1} {
    # segments along sole-load links
    array unset next
    array unset previous
    foreach inst [dict get $domains $domain] {
      set successor [afb_sole_successor $inst]
      if {$successor eq "NULL" || $domain_of([$successor getName]) ne $domain} continue
      if {[info exists previous([$successor getName])] || $successor eq $inst} continue
      set next([$inst getName]) $successor
      set previous([$successor getName]) $inst
    }
    set segments {}
    set placed 0
    foreach inst [dict get $domains $domain] {
      if {[info exists previous([$inst getName])]} continue
      set segment [list $inst]
      while {[info exists next([[lindex $segment end] getName])]} {
        lappend segment $next([[lindex $segment end] getName])
      }
      incr placed [llength $segment]
      lappend segments [list [afb_serpentine_key $inst] $segment]
    }
    if {$placed != [llength [dict get $domains $domain]]} { error "scan: a loop of sole-load flops in $domain" }

    # cut the ordered segments into chains of even length
    set segments [lsort -index 0 -command afb_compare_keys $segments]
    set total $placed
    set target [expr {double($total) / $chains}]
    set members {}
    set filled 0
    set index 0
    foreach item $segments {
      set segment [lindex $item 1]
      if {$filled >= ($index + 1) * $target && $index < $chains - 1} { incr index }
      dict lappend members $index {*}$segment
      incr filled [llength $segment]
    }
    for {set index 0} {$index < $chains} {incr index} {
      afb_connect_chain $chain [dict get $members $index]
      incr chain
    }
  }
}

proc afb_compare_keys {a b} {
  foreach x $a y $b {
    if {$x < $y} { return -1 }
    if {$x > $y} { return 1 }
  }
  return 0
}

# the net behind an input port's buffer, or the port's own net if it has none
proc afb_inside_net {name} {
  set net [afb_port_net $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm X] getNet]
  }
  return $net
}

# place a cell on a port's pin, inside the core
proc afb_place_at_port {inst port} {
  set block [afb_block]
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a buffer at a port
proc afb_port_buffer {name from to} {
  set buffer [odb::dbInst_create [afb_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $to
  afb_place_at_port $buffer [lindex [concat [$from getBTerms] [$to getBTerms]] 0]
  return $buffer
}

proc afb_connect_chain {chain flops} {
  set block [afb_block]

  # scan_in through its own input buffer
  set port_net [afb_port_net "scan_in\[$chain\]"]
  set source [afb_inside_net "scan_in\[$chain\]"]
  if {$source eq $port_net} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    afb_port_buffer "scan_in_buffer_$chain" $port_net $source
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $source
    set source [[$inst findITerm Q] getNet]
  }

  # scan_out is held low outside test mode by a gate beside the port, and leaves through its own buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  set out [odb::dbNet_create $block "scan_out_$chain"]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect [afb_inside_net test_mode]
  [$gate findITerm X] connect $gated
  $port disconnect
  $port connect $out
  afb_port_buffer "scan_out_buffer_$chain" $gated $out
  afb_place_at_port $gate $port
  afb_sweep $old
  puts "scan: chain $chain has [llength $flops] flops"
}

# remove what drove a scan output before stitching: its tie and any port buffer
proc afb_sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} return
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
  }
}

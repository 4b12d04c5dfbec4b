# Latency balancing after the tree builder. Every clock gate, and every buffer that clocks ungated
# flip-flops directly, is a balance point. Points whose flip-flops arrive early get buffers, a
# gate on its clock input and a buffer between it and its flip-flops (a tree buffer can also drive
# other branches, which must not move), until each point's mean arrival at the slow corner is
# within half a buffer of the latest point's. Each SRAM clock pin is held the designed advance ahead of that
# target. The rounds measure again, since a buffer's delay depends on where it lands.
set ::afb_leaf_buffer [expr {[info exists ::env(AFB_LEAF_BUFFER)] ? $::env(AFB_LEAF_BUFFER) : "sg13g2_buf_4"}]
set ::afb_sram_advance [expr {[info exists ::env(AFB_SRAM_ADVANCE_NS)] ? $::env(AFB_SRAM_ADVANCE_NS) : 1.0}]

proc afb_is_gate {inst} {
  return [string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]
}

# a pin's name as the timer takes it
proc afb_pin {inst pin} {
  return [sta::find_pin "[$inst getName]/$pin"]
}

# balance points of one clock: {inst input_pin flops} with the flip-flop clock pins below
proc afb_balance_points {clock {level gate}} {
  set points [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$flop getMaster] isBlock]} continue
    set net [[$flop findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    # up through buffers to a gate, else the leaf buffer is the point
    set point $driver
    set walk $driver
    while {![afb_is_gate $walk]} {
      set input [$walk findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set upper [[$input getNet] getFirstOutput]
      if {$upper eq "NULL"} break
      set walk [$upper getInst]
    }
    if {$level eq "gate" && [afb_is_gate $walk]} { set point $walk }
    dict lappend points [$point getName] $pin
    set ::afb_gate_of([$point getName]) [expr {[afb_is_gate $walk] ? [$walk getName] : ""}]
  }
  return $points
}

# earliest and latest flip-flop clock arrival of a clock
proc afb_clock_spread {clock} {
  set times {}
  dict for {name pins} [afb_balance_points $clock] {
    foreach pin $pins { lappend times [get_property $pin arrival_max_rise] }
  }
  set times [lsort -real $times]
  return [list [lindex $times 0] [lindex $times end]]
}

proc afb_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# one delay cell between the given loads and the net that drives them, at their centre
proc afb_balance_buffer {pins cell} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set count [llength $pins]
  set name "clkbal_[incr ::afb_balance_count]_"
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}net \
    -location [list [afb_um [expr {$x / $count}]] [afb_um [expr {$y / $count}]]]
}

# The loads that a point's added cells drive: a gate's clock input, the clock input of a leaf
# buffer that drives nothing but the point's flip-flops, else the flip-flops behind a buffer of
# their own, so that no delay cell drives flip-flops.
proc afb_point_loads {inst pins} {
  if {[afb_is_gate $inst]} { return [list [afb_pin $inst CLK]] }
  set loads [llength [afb_net_loads [[$inst findITerm X] getNet]]]
  if {$loads == [llength $pins]} { return [list [afb_pin $inst A]] }
  afb_balance_buffer $pins $::afb_leaf_buffer
  set inst [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
  return [list [afb_pin $inst A]]
}

# the cells for a delay, longest first, from their delay at the slow corner at a light load
proc afb_delay_cells {delay} {
  set cells {}
  foreach {cell step} {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_1 0.10} {
    while {$delay >= 0.75 * $step} {
      lappend cells $cell
      set delay [expr {$delay - $step}]
    }
  }
  return $cells
}

# Points are measured at a fixed target, the latest point's mean arrival before any cell is added.
# A point gets the cells for its shortfall, in later rounds scaled by what its earlier cells gave,
# and a point that overshoots the target by more than the tolerance loses its last cell.
proc afb_balance_clock {clock rounds tolerance} {
  set block [afb_block]
  set added_to [dict create]
  set target ""
  set local_targets [dict create]
  for {set round 1} {$round <= 2 * $rounds} {incr round} {
    # every leaf to the latest leaf of its gate first, then gates and ungated leaves to the latest
    set level [expr {$round <= $rounds ? "leaf" : "gate"}]
    estimate_parasitics -placement
    set points [afb_balance_points $clock $level]
    set loads_of [dict create]
    set means [dict create]
    set sram_means [dict create]
    dict for {name pins} $points {
      set inst [$block findInst $name]
      set loads [afb_point_loads $inst $pins]
      # a point's key is its loads, since a leaf point's driver changes as cells go in
      set key [lsort [lmap pin $loads { get_full_name $pin }]]
      set point_of($key) $name
      dict set loads_of $key $loads
      dict set means $key [afb_mean_arrival $pins]
    }
    foreach macro [afb_macros] {
      set inst [lindex $macro 2]
      foreach pin_name {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [afb_pin $inst $pin_name]
        if {[lsearch [get_property $pin clocks] [get_clocks $clock]] < 0} continue
        dict set loads_of [get_full_name $pin] [list $pin]
        dict set sram_means [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] + $::afb_sram_advance}]
      }
    }
    set sorted [lsort -real [dict values $means]]
    if {$level eq "gate" && $target eq ""} { set target [lindex $sorted end] }
    # a leaf's target is the latest leaf of its gate, as the first leaf round found it; ungated
    # leaves wait for the gate rounds
    set targets [dict create]
    dict for {key mean} $means {
      set gate $::afb_gate_of($point_of($key))
      if {$level eq "leaf"} {
        if {$gate eq ""} continue
        if {![dict exists $local_targets $gate] || ($round == 1 && $mean > [dict get $local_targets $gate])} {
          dict set local_targets $gate $mean
        }
        dict set targets $key [dict get $local_targets $gate]
      } else {
        dict set targets $key $target
      }
    }
    dict for {key mean} $sram_means {
      if {$level eq "gate"} { dict set targets $key $target }
    }
    puts [format "clock balance %s round %d, %s points: %d points, mean arrival %.3f to %.3f ns, target %s" \
      $clock $round $level [dict size $means] [lindex $sorted 0] [lindex $sorted end] \
      [expr {$target eq "" ? "each gate's latest leaf" : [format "%.3f ns" $target]}]]
    set added 0
    set removed 0
    set gone {}
    set additions {}
    dict for {key mean} [dict merge $means $sram_means] {
      if {![dict exists $targets $key]} continue
      set short [expr {[dict get $targets $key] - $mean}]
      set history [expr {[dict exists $added_to $key] ? [dict get $added_to $key] : {}}]
      if {$short < -$tolerance && [llength $history]} {
        # the cell nearest the loads steps down a size, a last buffer goes
        set pin [lindex [dict get $loads_of $key] 0]
        set cell [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        if {[string match clkbal_* [$cell getName]]} {
          set master [[$cell getMaster] getName]
          set smaller [dict get {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
                                 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_1 ""} $master]
          if {$smaller eq ""} {
            lappend gone $cell
          } else {
            $cell swapMaster [[ord::get_db] findMaster $smaller]
          }
          dict set added_to $key [lrange $history 0 end-1]
          incr removed
        }
        continue
      }
      if {$short < $tolerance} continue
      # what the earlier cells gave against what was asked
      set scale 1.0
      if {[llength $history]} {
        lassign [lindex $history end] asked before
        set gain [expr {$mean - $before}]
        if {$gain > 0.02 && $asked > 0.02} { set scale [expr {min(2.0, max(0.5, $asked / $gain))}] }
      }
      set cells [afb_delay_cells [expr {$short * $scale}]]
      if {![llength $cells]} continue
      foreach cell $cells { lappend additions [list [dict get $loads_of $key] $cell] }
      dict lappend added_to $key [list [expr {$short * $scale}] $mean]
      incr added [llength $cells]
    }
    # a cell that goes is bypassed in the database, and the parasitics are estimated again before
    # new cells go in (remove_buffers after a resize left them inconsistent, EST-0104)
    foreach cell $gone {
      set in [[$cell findITerm A] getNet]
      set out [[$cell findITerm X] getNet]
      foreach load [afb_net_loads $out] {
        $load disconnect
        $load connect $in
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
    }
    estimate_parasitics -placement
    foreach addition $additions { afb_balance_buffer {*}$addition }
    puts "clock balance $clock round $round: $added cells added, $removed removed"
    detailed_placement
    if {!$added && !$removed && $level eq "gate"} break
    if {!$added && !$removed} { set round $rounds }
  }
}

set ::afb_balance_count 0

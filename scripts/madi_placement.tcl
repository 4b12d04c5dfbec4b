# Where the MADI decoder sits and what it connects to, the figures behind doc/plan.rst (Floorplan):
# openroad -exit madi_placement.tcl, with AFB_HOME and AFB_ODB set; AFB_NETS names a file that gets
# the nets of each figure (category and net name a line), for scripts/net_length.py on the DEF.
source $::env(AFB_HOME)/flow/afb/setup.tcl
read_db $::env(AFB_ODB)
set block [afb_block]
set core [$block getCoreArea]
set x0 [afb_um [$core xMin]]
set y0 [afb_um [$core yMin]]
set y1 [afb_um [$core yMax]]
set names [open $::env(AFB_NETS) w]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [afb_um [expr {([$box xMin] + [$box xMax]) / 2}]] [afb_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc area {inst} {
  set master [$inst getMaster]
  return [expr {[afb_um [$master getWidth]] * [afb_um [$master getHeight]]}]
}
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}
proc hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [afb_um [$box xMin]]
      lappend ys [afb_um [$box yMin]]
    }
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# units by instance name; flat synthesis names only flip-flops and the cells that the flow adds, so
# each _N_ cell takes the unit that most of its neighbours on small nets have, round after round
# (as flow/afb/layout_image.py colours the layout picture)
set units {sampler ^g_sampler lane ^g_lane madi ^u_madi checker ^u_checker writer ^u_writer router ^u_router
  bridge ^u_bridge regs ^u_regs timebase ^u_timebase}
array set unit {}
set unnamed {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(fill|decap|antenna)} [[$inst getMaster] getName]]} continue
  if {[regexp {^_\d+_$} [$inst getName]]} {
    lappend unnamed $inst
    continue
  }
  set unit($inst) other
  foreach {title pattern} $units {
    if {[regexp $pattern [$inst getName]]} {
      set unit($inst) $title
      break
    }
  }
}
array set neighbours {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set insts [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {[llength $insts] < 2 || [llength [$net getITerms]] > 16} continue
  foreach inst $insts {
    if {[info exists unit($inst)]} continue
    foreach other $insts {
      if {$other ne $inst} { lappend neighbours($inst) $other }
    }
  }
}
for {set round 0} {$round < 50} {incr round} {
  set changes {}
  foreach inst $unnamed {
    if {[info exists unit($inst)] || ![info exists neighbours($inst)]} continue
    array unset votes
    foreach other $neighbours($inst) {
      if {[info exists unit($other)] && $unit($other) ne "other"} { incr votes($unit($other)) }
    }
    set best ""
    set most 0
    foreach {title count} [array get votes] {
      if {$count > $most || ($count == $most && $title < $best)} {
        set best $title
        set most $count
      }
    }
    if {$most} { lappend changes $inst $best }
  }
  if {![llength $changes]} break
  foreach {inst title} $changes { set unit($inst) $title }
}

# the decoder's cells, and its flip-flops by register (per link)
set madi_cells 0
set madi_area 0.0
set flops {}
foreach {inst title} [array get unit] {
  if {$title ne "madi"} continue
  incr madi_cells
  set madi_area [expr {$madi_area + [area $inst]}]
  if {[string match u_madi* [$inst getName]] && [is_flop $inst]} { lappend flops $inst }
}
puts [format "MADI decoder: %d cells, %.0f um2 (%d flip-flops, by name)" $madi_cells $madi_area [llength $flops]]
set ctx_east $x0
foreach macro [afb_macros] {
  lassign $macro role key inst
  if {$role eq "ctx"} { set ctx_east [expr {max($ctx_east, [afb_um [[$inst getBBox] xMax]])}] }
}
array set group_n {}
array set group_x {}
array set group_y {}
set east 0
set west_of {}
foreach inst $flops {
  lassign [centre $inst] x y
  if {$x > $ctx_east} { incr east } else { lappend west_of [format "%s (%.0f, %.0f)" [$inst getName] $x $y] }
  set name [regsub {^u_madi\.} [regsub {\$.*} [$inst getName] {}] {}]
  set group [regsub -all {\\?\[\d+\\?\](?!\.)} $name {}]
  set group [regsub {^g_link\\?\[(\d)\\?\]\.} $group {link \1 }]
  set group [regsub {g_slot\\?\[\d+\\?\]\.entry_q} $group {queue entries}]
  incr group_n($group)
  set group_x($group) [expr {[info exists group_x($group)] ? $group_x($group) + $x : $x}]
  set group_y($group) [expr {[info exists group_y($group)] ? $group_y($group) + $y : $y}]
}
puts [format "MADI flip-flops east of the context SRAMs (x > %.1f um): %d of %d" $ctx_east $east [llength $flops]]
foreach item $west_of { puts "  west of them: $item" }
foreach group [lsort [array names group_n]] {
  puts [format "  %-28s %4d flip-flops, centroid (%.0f, %.0f)" $group $group_n($group) \
    [expr {$group_x($group) / $group_n($group)}] [expr {$group_y($group) / $group_n($group)}]]
}

# flip-flop to flip-flop reach through the logic, scan and clock pins aside
proc endpoints {net depth} {
  global seen unit
  if {$depth > 12 || [info exists seen($net)]} { return {} }
  set seen($net) 1
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] ni {SCD SCE CLK}} { lappend found $inst }
      continue
    }
    if {[string match *slgcp* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[endpoints [$out getNet] [expr {$depth + 1}]] }
    }
  }
  return $found
}
proc name_unit {inst} {
  global units
  foreach {title pattern} $units {
    if {[regexp $pattern [$inst getName]]} { return $title }
  }
  return other
}
array set sources {}
array set targets {}
foreach inst $flops {
  array unset seen
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
  foreach target [lsort -unique [endpoints [$q getNet] 0]] {
    set title [name_unit $target]
    if {$title eq "madi"} continue
    set sources($title,$inst) 1
    set targets($title,$target) 1
  }
}
foreach title [lsort -unique [lmap key [array names sources] {lindex [split $key ,] 0}]] {
  set x 0.0
  set y 0.0
  set reached [array names targets $title,*]
  foreach key $reached {
    lassign [centre [lindex [split $key ,] 1]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  puts [format "MADI flip-flops to %s: %d reach %d of its flip-flops, centroid of those (%.0f, %.0f)" $title \
    [llength [array names sources $title,*]] [llength $reached] [expr {$x / [llength $reached]}] [expr {$y / [llength $reached]}]]
}

# the west side: each MADI pin through its repeaters to its input register, and that register's
# output through repeaters to the decoder
proc repeated {net category} {
  global names
  set length [hpwl $net]
  puts $names "$category [$net getName]"
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
    lassign [repeated [[[$iterm getInst] findITerm X] getNet] $category] more repeaters
    set length [expr {$length + $more}]
    incr count [expr {$repeaters + 1}]
  }
  return [list $length $count]
}
set in_length 0.0
set in_repeaters 0
set out_length 0.0
foreach bterm [$block getBTerms] {
  if {![string match madi* [$bterm getName]]} continue
  lassign [repeated [$bterm getNet] pins_to_input_registers] length repeaters
  # the register: the flip-flop at the end of the repeaters
  set register ""
  set net [$bterm getNet]
  while {$register eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_flop [$iterm getInst]]} { set register [$iterm getInst] } elseif {[is_repeater [$iterm getInst]]} { set next [[[$iterm getInst] findITerm X] getNet] }
    }
    if {$register eq "" && $next eq ""} { error "no input register behind [$bterm getName]" }
    set net $next
  }
  lassign [repeated [[$register findITerm Q] getNet] input_registers_on] on ignored
  lassign [centre $register] x y
  puts [format "  %-16s %2d repeaters, %5.0f um to %s at (%.0f, %.0f), %5.0f um on from it" [$bterm getName] $repeaters $length \
    [$register getName] $x $y $on]
  set in_length [expr {$in_length + $length}]
  set out_length [expr {$out_length + $on}]
  incr in_repeaters $repeaters
}
puts [format "MADI pins to the input registers: %.0f um of net length (HPWL), %d repeaters; the input registers on: %.0f um" \
  $in_length $in_repeaters $out_length]

# the east side: nets from the decoder's cells to the checker's, through repeaters
proc far_units {net depth} {
  global unit
  set found {}
  if {$depth > 6} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      if {[info exists unit($inst)] && $unit($inst) ne "other"} {
        lappend found $unit($inst)
      } else {
        lappend found {*}[far_units [[$inst findITerm [expr {[is_repeater $inst] ? "X" : "Y"}]] getNet] [expr {$depth + 1}]]
      }
    } elseif {[info exists unit($inst)]} {
      lappend found $unit($inst)
    }
  }
  return $found
}
set checker_nets 0
set checker_length 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {!([info exists unit($inst)] && $unit($inst) eq "madi")} continue
  if {"checker" in [far_units $net 0]} {
    incr checker_nets
    set checker_length [expr {$checker_length + [hpwl $net]}]
    puts $names "madi_to_checker [$net getName]"
  }
}
puts [format "MADI cells to checker cells: %d nets, %.0f um (HPWL)" $checker_nets $checker_length]

# the west strip: cell area in the core's west 230 um
set strip 0.0
foreach {inst title} [array get unit] {
  lassign [centre $inst] x y
  if {$x < $x0 + 230.0} { set strip [expr {$strip + [area $inst]}] }
}
puts [format "west strip (x < %.1f um): %.0f um2 of cells in %.0f um2 (%.0f%%)" [expr {$x0 + 230.0}] $strip \
  [expr {230.0 * ($y1 - $y0)}] [expr {100.0 * $strip / (230.0 * ($y1 - $y0))}]]
close $names

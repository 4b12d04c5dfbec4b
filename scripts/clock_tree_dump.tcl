# usage: openroad -exit clock_tree_dump.tcl with AFB_ODB and AFB_DUMP (the text file to write);
# the file holds the outlines, then one line per tree cell and per clock sink, for
# flow/afb/clock_tree_image.py
read_db $::env(AFB_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}
proc box_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc centre_of {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

source [file join [file dirname [info script]] clock_tree_walk.tcl]

# drivers by name: the ports and the tree cells
array set place {}
foreach clock {core_clk fabric_clk} {
  set place(port:$clock) [centre_of [[$block findBTerm $clock] getBBox]]
}
foreach inst $tree_cells { set place([$inst getName]) [centre_of [$inst getBBox]] }
proc driver_of {clock driver} {
  if {$driver eq "port"} { return [concat $clock $::place(port:$clock)] }
  return [concat $driver $::place($driver)]
}

set handle [open $::env(AFB_DUMP) w]
puts $handle "database $::env(AFB_ODB)"
puts $handle "die [box_of [$block getDieArea]]"
puts $handle "core [box_of [$block getCoreArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $handle "macro [$inst getName] [[$inst getMaster] getName] [box_of [$inst getBBox]]"
  }
}
foreach clock {core_clk fabric_clk} {
  puts $handle "port $clock $place(port:$clock)"
}

# one line per tree cell: clock kind name master x y level driver x y gate; a buffer or inverter
# is in the trunk while it is ungated and drives more of the tree, a leaf where it drives sinks
# alone, and a branch below a gate otherwise
array set kinds {}
foreach inst $tree_cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbal_* $name]} {
    set kind balance
  } elseif {[string match clksplit_* $name]} {
    set kind split
  } elseif {[is_gate $inst]} {
    set kind gate
  } elseif {[string match sg13g2_dlygate* $master]} {
    set kind delay
  } elseif {$gate_of($name) eq "" && [info exists drives_cells($name)]} {
    set kind trunk
  } elseif {[info exists drives_sinks($name)]} {
    set kind leaf
  } elseif {$gate_of($name) eq ""} {
    set kind trunk
  } else {
    set kind branch
  }
  incr kinds($kind)
  set gate [expr {$gate_of($name) eq "" ? "-" : $gate_of($name)}]
  puts $handle "cell $clock_of($name) $kind $name $master [centre_of [$inst getBBox]] $level($name) [driver_of $clock_of($name) $parent($name)] $gate"
}

# one line per sink: clock kind name pin x y level driver x y gate
foreach sink $sinks {
  lassign $sink clock iterm driver depth gate
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind sram
    lassign [$iterm getAvgXY] found x y
    set where [expr {$found ? [list [microns $x] [microns $y]] : [centre_of [$inst getBBox]]}]
  } else {
    set kind flop
    set where [centre_of [$inst getBBox]]
  }
  incr kinds($kind)
  set gate [expr {$gate eq "" ? "-" : $gate}]
  puts $handle "sink $clock $kind [$inst getName] $pin $where [expr {$depth + 1}] [driver_of $clock $driver] $gate"
}
close $handle

foreach kind [lsort [array names kinds]] { puts "$kind $kinds($kind)" }
puts "written $::env(AFB_DUMP)"

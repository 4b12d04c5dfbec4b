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

# tree walk as in clock_tree_report.tcl
proc is_gate {inst} {
  return [string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]
}
proc is_sink {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return 1 }
  if {[is_gate $inst]} { return 0 }
  return [expr {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"}]
}
array set parent {}
array set level {}
array set gate_of {}
array set clock_of {}
array set drives_sinks {}
array set drives_cells {}
set tree_cells {}
set sinks {}
foreach clock {core_clk fabric_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clock port $clock" }
  set queue [list [list [$port getNet] port 0 ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net driver depth gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[is_sink $iterm]} {
        lappend sinks [list $clock $iterm $driver [expr {$depth + 1}] $gate]
        set drives_sinks($driver) 1
        continue
      }
      # a clock gate's enable or test input is data
      if {[is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[info exists parent($name)]} continue
      set parent($name) $driver
      set drives_cells($driver) 1
      set level($name) [expr {$depth + 1}]
      set clock_of($name) $clock
      set below $gate
      if {[is_gate $inst]} { set below $name }
      set gate_of($name) $gate
      lappend tree_cells $inst
      foreach out [$inst getITerms] {
        if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} continue
        lappend queue [list [$out getNet] $name [expr {$depth + 1}] $below]
      }
    }
  }
}
if {![llength $sinks]} { error "no clock sinks found from core_clk or fabric_clk" }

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
  puts $handle "sink $clock $kind [$inst getName] $pin $where $depth [driver_of $clock $driver] $gate"
}
close $handle

foreach kind [lsort [array names kinds]] { puts "$kind $kinds($kind)" }
puts "written $::env(AFB_DUMP)"

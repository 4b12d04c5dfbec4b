# The clock tree from each clock port of the database in $block, for scripts/clock_tree_report.tcl and
# scripts/clock_tree_dump.tcl. For every tree cell: parent (its driver cell, or "port"), level (in
# cells from the port), clock_of and gate_of (the clock gate above it, or ""), and tree_cells in the
# order found. Each sink (a flip-flop clock pin or an SRAM pin) goes into sinks as
# {clock iterm driver depth gate}, depth being its driver's level. drives_sinks and drives_cells
# mark the drivers of sinks and of tree cells. Flip-flops and SRAMs end the walk; a clock gate's
# enable and test inputs are data.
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
        lappend sinks [list $clock $iterm $driver $depth $gate]
        set drives_sinks($driver) 1
        continue
      }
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

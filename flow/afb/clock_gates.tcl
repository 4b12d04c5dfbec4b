source $::env(AFB_HOME)/flow/afb/setup.tcl

# Each clock gate goes to the middle of the registers that it clocks. Placed by its enable
# logic, a gate could land in the band above a context SRAM with its registers below, and its
# tree then crossed the SRAM, where Metal2 and Metal4 have no tracks.
set moved 0
foreach inst [[afb_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set x 0.0
  set y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    incr sinks
  }
  if {!$sinks} continue
  $inst setLocation [expr {round($x / $sinks)}] [expr {round($y / $sinks)}]
  incr moved
}
puts "clock gates: $moved moved to their registers"
detailed_placement
check_placement

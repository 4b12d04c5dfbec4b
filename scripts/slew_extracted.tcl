# usage: openroad -exit slew_extracted.tcl with AFB_HOME, AFB_ODB (a routed database), AFB_SPEF (its
# slow-corner extraction), AFB_OUT (a folder) and optionally AFB_STEPPING (a or b).
# Slow corner, func mode: each signal net's worst slew at its loads and at its driver, once from the
# flow's placement estimate (flow/afb/rc.tcl, as the tree step and the ECOs' placement judge it) and
# once from the SPEF. Prints the spread of the ratio extracted over estimated and writes
# AFB_OUT/nets.tsv (every net) and AFB_OUT/worst.txt (the nets whose extracted load slew is over
# 0.5 ns and at least twice the estimate, "worst NAME" a line, for scripts/net_length.py).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(AFB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set prefix [expr {[info exists ::env(AFB_STEPPING)] && $::env(AFB_STEPPING) eq "b" ? "afb_b" : "afb"}]
read_sdc $::env(AFB_HOME)/constraints/${prefix}_func.sdc
set_propagated_clock [all_clocks]

# the nets: signal nets with one driver pin and at least one load pin
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set name [$net getName]
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} continue
  set drivers [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
  if {[llength $drivers] != 1 || [llength $loads] == 0} continue
  # half perimeter of the pins' places, in um
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  set hpwl 0.0
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  }
  lappend nets [list $name [lindex $drivers 0] $loads $hpwl]
}
puts "nets: [llength $nets]"

proc slews {nets} {
  set result {}
  foreach entry $nets {
    lassign $entry name driver loads
    set worst 0.0
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    lappend result [list [get_property $driver slew_max] $worst]
  }
  return $result
}

# the placement estimate of the slow corner
set handle [open $::env(AFB_HOME)/flow/afb/rc.tcl]
foreach line [split [read $handle] \n] {
  if {[string match "* -corner slow" $line]} { eval [regsub { -corner \S+$} $line {}] }
}
close $handle
estimate_parasitics -placement
set estimated [slews $nets]

read_spef $::env(AFB_SPEF)
set extracted [slews $nets]

file mkdir $::env(AFB_OUT)
set out [open $::env(AFB_OUT)/nets.tsv w]
puts $out "net\tdriver_cell\tfanout\thpwl_um\tdriver_est\tdriver_ext\tload_est\tload_ext"
set worst_file [open $::env(AFB_OUT)/worst.txt w]
set ratios {}
set over 0
set over_twice 0
foreach entry $nets est $estimated ext $extracted {
  lassign $entry name driver loads hpwl
  lassign $est driver_est load_est
  lassign $ext driver_ext load_ext
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  puts $out [format "%s\t%s\t%d\t%.1f\t%.4f\t%.4f\t%.4f\t%.4f" $name $cell [llength $loads] $hpwl \
    $driver_est $driver_ext $load_est $load_ext]
  if {$load_est > 0} { lappend ratios [expr {$load_ext / $load_est}] }
  if {$load_ext > 0.5} {
    incr over
    if {$load_ext >= 2.0 * $load_est} {
      incr over_twice
      puts $worst_file "worst $name"
    }
  }
}
close $out
close $worst_file
set ratios [lsort -real $ratios]
set count [llength $ratios]
if {$count == 0} { error "no net with an estimated slew" }
foreach q {0.01 0.10 0.50 0.90 0.99 0.999} {
  puts [format "ratio of extracted to estimated load slew, quantile %s: %.3f" $q [lindex $ratios [expr {int($q * ($count - 1))}]]]
}
puts "nets with an extracted load slew over 0.5 ns: $over, of which at least twice the estimate: $over_twice"

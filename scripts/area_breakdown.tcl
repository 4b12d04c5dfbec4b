# usage: openroad -exit area_breakdown.tcl with AFB_ODB (the routed database) and AFB_SYNTH (the
# synthesized netlist, 1_2_yosys.v, or 1_synth.odb); prints the growth of the standard-cell area
# by cause
read_db $::env(AFB_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# names are compared without the escapes that the database adds to brackets
proc plain {name} {
  return [string map {\\ {}} $name]
}

# synthesized cells: name and master
set synth [dict create]
set source $::env(AFB_SYNTH)
if {[file extension $source] eq ".odb"} {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $source
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    dict set synth [plain [$inst getName]] [[$inst getMaster] getName]
  }
} else {
  set handle [open $source]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\($} $line -> master name]} {
      dict set synth [plain $name] $master
    }
  }
  close $handle
}
if {![dict size $synth]} { error "no cell found in $source" }

set synth_area 0.0
set synth_cells 0
dict for {name master_name} $synth {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "$source uses $master_name, which the routed database does not know" }
  if {[$master isBlock]} continue
  set synth_area [expr {$synth_area + [master_area $master]}]
  incr synth_cells
}

# categories in the order of the table: key, then description
set categories {
  kept        "synthesized cells, master unchanged"
  scan        "scan swap: flop replaced by its scan twin"
  scan_sized  "scan swap, then resized by repair"
  resized     "synthesized cells resized by repair"
  gate_sized  "clock gates resized"
  ties        "tie cells, one for each tied pin"
  tree        "clock tree buffers (clkbuf, delaybuf)"
  loads       "clock tree dummy loads (clkload)"
  split       "clock fanout split (clksplit)"
  hold        "hold buffers (hold)"
  placement   "repair_design in global placement (place)"
  design      "repair_design after placement (wire, max_cap, load_slew, fanout)"
  setup       "repair_timing buffers (rebuffer, split, clone)"
  ports       "port buffers (input, output)"
  scan_ports  "scan chain port cells (scan_in_buffer, scan_out_*)"
  sram_pins   "SRAM input buffers of the route ECO (afb_sram_pin_buf)"
  eco         "other route ECO cells (afb_eco)"
  antenna     "antenna diodes"
  spare       "spare-cell groups and their tie cells (spare_g)"
  decap       "decaps"
  other       "other"
}
foreach {key description} $categories {
  set cells($key) 0
  set area($key) 0.0
  set before($key) 0.0
  set members($key) {}
}

set excluded_cells 0
set excluded_area 0.0
set macro_cells 0
set routed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set size [master_area $master]
  if {[$master isBlock]} {
    incr macro_cells
    continue
  }
  # decap cells are spacers in the LEF too, so they are told from the filler by name
  if {([$master getType] in {CORE_SPACER CORE_WELLTAP} && ![string match sg13g2_decap_* $master_name])
      || [string match sg13g2_fill_* $master_name]} {
    incr excluded_cells
    set excluded_area [expr {$excluded_area + $size}]
    continue
  }
  set key [plain $name]
  dict set routed $key 1
  set old 0.0
  if {[dict exists $synth $key]} {
    set old_name [dict get $synth $key]
    set old [master_area [$db findMaster $old_name]]
    if {$old_name eq $master_name} {
      set category kept
    } elseif {[$master findMTerm SCD] ne "NULL" && [[$db findMaster $old_name] findMTerm SCD] eq "NULL"} {
      set category [expr {$master_name eq [regsub {^sg13g2_} $old_name sg13g2_s] ? "scan" : "scan_sized"}]
    } elseif {[string match sg13g2_*lgcp_* $master_name]} {
      set category gate_sized
    } else {
      set category resized
    }
  } elseif {[string match spare_g* $name]} {
    set category spare
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    set category antenna
  } elseif {[string match sg13g2_decap_* $master_name]} {
    set category decap
  } elseif {[string match sg13g2_tie* $master_name]} {
    set category ties
  } else {
    set category other
    foreach {pattern key} {
      {^(clkbuf|delaybuf)_} tree  {^clkload} loads  {^clksplit_} split  {^hold\d+$} hold
      {^place\d+$} placement  {^(wire|max_cap|load_slew|fanout)\d+$} design
      {^(rebuffer|split|clone)\d+$} setup  {^(input|output)\d+$} ports
      {^scan_(in_buffer|out_buffer|out_gate)_\d+$} scan_ports  {^afb_sram_pin_buf_} sram_pins  {^afb_eco_} eco
    } {
      if {[regexp $pattern $name]} {
        set category $key
        break
      }
    }
  }
  incr cells($category)
  set area($category) [expr {$area($category) + $size}]
  set before($category) [expr {$before($category) + $old}]
  lappend members($category) $inst
}

# synthesized cells that are gone
set removed_buffers 0
set removed_buffer_area 0.0
set removed_other {}
set removed_other_area 0.0
dict for {name master_name} $synth {
  if {[dict exists $routed $name]} continue
  set master [$db findMaster $master_name]
  if {[$master isBlock]} continue
  if {[string match sg13g2_buf_* $master_name]} {
    incr removed_buffers
    set removed_buffer_area [expr {$removed_buffer_area + [master_area $master]}]
  } else {
    lappend removed_other "$name ($master_name)"
    set removed_other_area [expr {$removed_other_area + [master_area $master]}]
  }
}

# Table. The synthesized buffers that are gone were removed ahead of the floorplan, whose
# outline was sized without them, so the growth counts from the area less those buffers.
set routed_area 0.0
set routed_cells 0
foreach {key description} $categories {
  set routed_area [expr {$routed_area + $area($key)}]
  incr routed_cells $cells($key)
}
set baseline [expr {$synth_area - $removed_buffer_area}]
set growth [expr {$routed_area - $baseline}]
puts [format "synthesized (%s): %d cells, %.0f um2, of which %d buffers %.0f um2 are gone from the routed design" \
  [file tail $source] $synth_cells $synth_area $removed_buffers $removed_buffer_area]
puts [format "synthesized without those buffers: %.0f um2" $baseline]
puts [format "routed (%s): %d cells, %.0f um2, growth %.0f um2 (%.1f%%)" \
  [file tail $::env(AFB_ODB)] $routed_cells $routed_area $growth [expr {100.0 * $growth / $baseline}]]
puts [format "not counted: %d filler and tap cells (%.0f um2), %d macros" $excluded_cells $excluded_area $macro_cells]
puts ""
set row "%-66s %7s %11s %11s %7s"
puts [format $row category cells "area um2" "growth um2" share]
set shares {}
foreach {key description} $categories {
  set delta [expr {$area($key) - $before($key)}]
  set share [expr {100.0 * $delta / $growth}]
  lappend shares $key $share
  puts [format $row $description $cells($key) [format %.0f $area($key)] [format %+.0f $delta] [format %.1f%% $share]]
}
puts [format $row "other synthesized cells removed" "-[llength $removed_other]" 0 \
  [format %+.0f [expr {-$removed_other_area}]] [format %.1f%% [expr {-100.0 * $removed_other_area / $growth}]]]
puts [format $row total $routed_cells [format %.0f $routed_area] [format %+.0f $growth] 100.0%]
puts ""

# masters of every category that takes a tenth of the growth or more
foreach {key share} $shares {
  if {$share < 10.0} continue
  set masters [dict create]
  foreach inst $members($key) { dict incr masters [[$inst getMaster] getName] }
  set line {}
  dict for {master count} $masters { lappend line "$count $master" }
  puts "[dict get $categories $key]: [join [lsort -integer -decreasing -index 0 $line] {, }]"
}
puts ""

# scan swap: the area that each swap adds
set deltas [dict create]
foreach inst $members(scan) {
  set key [plain [$inst getName]]
  dict incr deltas "[dict get $synth $key] -> [[$inst getMaster] getName]"
}
dict for {swap count} $deltas {
  lassign $swap from arrow to
  set each [expr {[master_area [$db findMaster $to]] - [master_area [$db findMaster $from]]}]
  puts [format "scan swap %s: %d flops, %.2f um2 each" $swap $count $each]
}

# tie cells by the pin that they tie
set tied [dict create]
foreach inst $members(ties) {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} continue
      dict incr tied "[[$inst getMaster] getName] on [[[$load getInst] getMaster] getName]/[[$load getMTerm] getName]"
    }
  }
}
set pairs {}
dict for {pin count} $tied { lappend pairs [list $count $pin] }
foreach pair [lrange [lsort -integer -decreasing -index 0 $pairs] 0 9] {
  puts [format "tie cells: %5d %s" {*}$pair]
}
puts ""

# The nets behind the repair buffers: each buffer is followed upstream through other repair
# buffers to the net that the logic drives.
set repair [dict create]
foreach key {placement design setup hold ports sram_pins} {
  foreach inst $members($key) { dict set repair [$inst getName] $key }
}
proc source_net {inst repair} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "[$net getName] (port)" }
    if {![dict exists $repair [[$driver getInst] getName]]} {
      return "[$net getName] (from [[$driver getInst] getName], [[[$driver getInst] getMaster] getName])"
    }
    set inst [$driver getInst]
  }
  return ""
}
foreach {key title} {placement "repair_design in global placement" design "repair_design after placement" \
                     setup "repair_timing" hold "hold repair"} {
  if {!$cells($key)} continue
  set nets [dict create]
  foreach inst $members($key) {
    set net [source_net $inst $repair]
    dict incr nets $net
  }
  set pairs {}
  dict for {net count} $nets { lappend pairs [list $count $net] }
  set pairs [lsort -integer -decreasing -index 0 $pairs]
  set top 0
  foreach pair [lrange $pairs 0 9] { incr top [lindex $pair 0] }
  puts [format "%s: %d buffers on %d nets, %d of them on the 10 largest" $title $cells($key) [llength $pairs] $top]
  foreach pair [lrange $pairs 0 9] {
    puts [format "  %5d %s" {*}$pair]
  }
}
puts ""

# Cells that no rule explains are listed, never hidden.
foreach inst $members(other) {
  puts "other: [$inst getName] ([[$inst getMaster] getName])"
}
foreach item $removed_other {
  puts "removed: $item"
}

# every cell in exactly one row
if {$routed_cells + $excluded_cells + $macro_cells != [llength [$block getInsts]]} {
  error "[llength [$block getInsts]] instances, [expr {$routed_cells + $excluded_cells + $macro_cells}] counted"
}
set check_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master getType] in {CORE_SPACER CORE_WELLTAP} && ![string match sg13g2_decap_* [$master getName]])
      || [string match sg13g2_fill_* [$master getName]]} continue
  set check_area [expr {$check_area + [master_area $master]}]
}
if {abs($check_area - $routed_area) > 0.01} {
  error [format "the rows hold %.2f um2 of %.2f um2" $routed_area $check_area]
}

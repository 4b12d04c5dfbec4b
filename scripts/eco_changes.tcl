# Cells that an ECO added, removed, resized and moved, against its start database, and their
# share of the start's standard cells. Filler and decoupling cells are physical only and are
# left out of both the count and its base, as are the macros. A spare cell (spare_g*, see
# flow/afb/spares.tcl) counts as used, and so as changed, when the ECO connected, in place and at
# its size, a pin that was open or on its group's tie nets (the spare flop: its D or RESET_B; its
# clock, scan pins and Q are on the tree and the chain, where repairs may buffer them).
# AFB_START and AFB_ECO (databases), AFB_ALLOWANCE_PCT, AFB_REPORT (written as well as printed)

proc cells_of {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set cells [dict create]
  set ::decaps($file) [dict create]
  set ::spares($file) [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
      dict set ::spares($file) [$inst getName] $pins
    }
    set master [$inst getMaster]
    if {[string match {sg13g2_decap_*} [$master getName]]} {
      dict set ::decaps($file) [$inst getName] [$inst getLocation]
    }
    if {[$master isBlock] || [$master isFiller] || [string match {sg13g2_fill_*} [$master getName]]
        || [string match {sg13g2_decap_*} [$master getName]]} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

foreach name {AFB_START AFB_ECO AFB_ALLOWANCE_PCT AFB_REPORT} {
  if {![info exists ::env($name)]} { puts "FAIL: $name is not set"; puts "CHECK FAIL"; exit 1 }
}
set start [cells_of $::env(AFB_START)]
set eco [cells_of $::env(AFB_ECO)]

set added {}
set removed {}
set resized {}
set moved {}
set used {}
dict for {name cell} $eco {
  if {![dict exists $start $name]} { lappend added $name; continue }
  set before [dict get $start $name]
  if {[lindex $before 0] ne [lindex $cell 0]} {
    lappend resized $name
  } elseif {$before ne $cell} {
    lappend moved $name
  } elseif {[dict exists $::spares($::env(AFB_START)) $name]} {
    set now [dict get $::spares($::env(AFB_ECO)) $name]
    dict for {pin net} [dict get $::spares($::env(AFB_START)) $name] {
      if {($net eq "" || [regexp {^spare_g\d+_(lo_a|lo_b|hi)$} $net]) && [dict get $now $pin] ne $net} {
        lappend used $name
        break
      }
    }
  }
}
dict for {name cell} $start {
  if {![dict exists $eco $name]} { lappend removed $name }
}

set base [dict size $start]
set total [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved] + [llength $used]}]
set share [expr {100.0 * $total / $base}]
set lines {}
lappend lines "start $::env(AFB_START)"
lappend lines "eco $::env(AFB_ECO)"
lappend lines "base: $base standard cells of the start (filler, decoupling cells and macros left out)"
foreach kind {added removed resized moved used} {
  set list [set $kind]
  lappend lines [format "%-8s %6d%s" $kind [llength $list] [expr {$kind eq "used" ? "  (spare cells connected otherwise, in place)" : ""}]]
}
lappend lines [format "total    %6d  %.2f%% of the base, allowance %s%% (%d cells)" $total $share \
  $::env(AFB_ALLOWANCE_PCT) [expr {int($base * $::env(AFB_ALLOWANCE_PCT) / 100.0)}]]
set decaps_moved 0
dict for {name location} $::decaps($::env(AFB_ECO)) {
  if {[dict exists $::decaps($::env(AFB_START)) $name] && [dict get $::decaps($::env(AFB_START)) $name] ne $location} {
    incr decaps_moved
  }
}
lappend lines [format "decoupling cells: %d at the start, %d after the ECO, %d of them moved (outside the count)" \
  [dict size $::decaps($::env(AFB_START))] [dict size $::decaps($::env(AFB_ECO))] $decaps_moved]
set masters [dict create]
foreach name $added {
  dict incr masters [lindex [dict get $eco $name] 0]
}
dict for {master count} $masters {
  lappend lines "added $master: $count"
}
set ok [expr {$share <= $::env(AFB_ALLOWANCE_PCT)}]
lappend lines [expr {$ok ? "CHECK PASS" : "CHECK FAIL"}]
set handle [open $::env(AFB_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {!$ok} { exit 1 }

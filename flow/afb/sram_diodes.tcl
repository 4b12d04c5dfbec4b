# Protection diodes at the SRAMs' signal pins.
#
# The kit's SRAM views give each input pin its gate area, so check_antennas judges the wire
# outside the macro, but not the macro's own wire from the pin to its gates, which takes up to 41%
# of the ratio limit. The layout of the clean build of 5145622 passed check_antennas and the kit's
# deck, and the stricter deck (a diode or driver counts for a gate only from the metal step that
# joins it; `make antenna-strict`) read frame buffer aes3's A_ADDR[7] at 250.40 on Metal3 against
# 200. A repair that follows each route moves such faults to other nets, so every SRAM signal pin
# gets a sg13g2_antennanp of its own before global routing:
#
# - an input pin, a diode in the keep-out band on its pin edge, in the free site nearest the pin
#   (the first row lies about 3 um from the macro's edge), so that the pin's wire reaches the
#   diode before it goes anywhere else;
# - an output pin, a diode beside each gate that it drives, in the band's outer rows next to the
#   read register that flow/afb/setup.tcl puts just outside the keep-out.
#
# The diodes are FIRM, so that nothing moves them later. The keep-out is a placement blockage, in
# which the legalizer finds no row (check_placement failed all 2,899 diodes of a trial on the
# placed database as not placed in rows), so each diode's own box leaves the blockage: the
# blockage is split round it, and no other cell can be legalized into the band. (A trial that
# freed each whole row that held a diode let global route's repair legalize its wire buffers into
# those rows under frame buffer madi0, and a NAND3 then drove 0.35 pF round the SRAM to them.) A later repair can put a buffer between a pin and its
# diode (the route ECO's SRAM pin buffers, a hold buffer), so the ECOs call this again after each
# round's legalization: a pin whose net has no diode within reach gets one, and a diode of this
# procedure that is left on a net without an SRAM pin is joined to the pin beside it instead.
# Clock nets kept from the repairs (the B ECO's dont_touch tree) get none there.
#
# Returns the number of diodes added or joined again.

set ::afb_sram_diode_master sg13g2_antennanp
# a diode is placed as near its pin or gate as a free site allows; one farther than this (um) is
# named in the log
set ::afb_sram_diode_reach 12.0
# a pin or gate counts as protected by a diode on its net within this distance (um), about the
# keep-out band's depth; a diode of this procedure left on another net this near joins it again
set ::afb_sram_diode_keep 45.0

proc afb_sram_diode_sites {} {
  set block [afb_block]
  set ::afb_sd_rows {}
  array unset ::afb_sd_occ
  foreach macro [afb_macros] {
    set inst [lindex $macro 2]
    set box [$inst getBBox]
    set keepout [afb_keepout $inst]
    if {[afb_pin_edge $inst] eq "bottom"} {
      set y0 [lindex $keepout 1]
      set y1 [$box yMin]
    } else {
      set y0 [$box yMax]
      set y1 [lindex $keepout 3]
    }
    foreach row [$block getRows] {
      set rb [$row getBBox]
      if {[$rb yMin] < $y0 || [$rb yMax] > $y1} continue
      if {[$rb xMax] <= [lindex $keepout 0] || [$rb xMin] >= [lindex $keepout 2]} continue
      set x0 [expr {max([$rb xMin], [lindex $keepout 0])}]
      set x1 [expr {min([$rb xMax], [lindex $keepout 2])}]
      lappend ::afb_sd_rows [list [$row getName] [$rb xMin] [$rb yMin] $x0 $x1 [$row getOrient] \
        [[$row getSite] getWidth] [$rb yMax]]
    }
  }
  # what stands in those rows, a site at a time (fillers count: the B ECO has removed them first)
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} continue
    set ib [$inst getBBox]
    foreach row $::afb_sd_rows {
      lassign $row name rx ry x0 x1 orient site top
      if {[$ib yMax] <= $ry || [$ib yMin] >= $top} continue
      if {[$ib xMax] <= $x0 || [$ib xMin] >= $x1} continue
      set first [expr {([$ib xMin] - $rx) / $site}]
      set last [expr {([$ib xMax] - $rx + $site - 1) / $site}]
      for {set s $first} {$s < $last} {incr s} { set ::afb_sd_occ($ry,$s) 1 }
    }
  }
}

# the free slot for a diode nearest (x, y), among the band rows whose lower edge is in ys
proc afb_sram_diode_slot {x y width} {
  set best {}
  foreach row $::afb_sd_rows {
    lassign $row name rx ry x0 x1 orient site top
    set dy [expr {abs(($ry + $top) / 2 - $y)}]
    if {$best ne {} && $dy >= [lindex $best 0]} continue
    set sites [expr {($width + $site - 1) / $site}]
    set want [expr {($x - $width / 2 - $rx) / $site}]
    set lo [expr {($x0 - $rx + $site - 1) / $site}]
    set hi [expr {($x1 - $rx) / $site - $sites}]
    for {set step 0} {$step < 200} {incr step} {
      set found {}
      foreach s [list [expr {$want - $step}] [expr {$want + $step}]] {
        if {$s < $lo || $s > $hi} continue
        set free 1
        for {set k 0} {$k < $sites} {incr k} {
          if {[info exists ::afb_sd_occ($ry,[expr {$s + $k}])]} { set free 0; break }
        }
        if {$free} { set found $s; break }
      }
      if {$found ne {}} {
        set cost [expr {$dy + abs($rx + $found * $site + $width / 2 - $x)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $ry $found $rx $site $sites $orient]
        }
        break
      }
      if {$best ne {} && $dy + $step * $site >= [lindex $best 0]} break
    }
  }
  return $best
}

proc afb_sram_diode_put {inst slot} {
  lassign $slot cost ry s rx site sites orient
  $inst setOrient $orient
  $inst setLocation [expr {$rx + $s * $site}] $ry
  $inst setPlacementStatus FIRM
  for {set k 0} {$k < $sites} {incr k} { set ::afb_sd_occ($ry,[expr {$s + $k}]) 1 }
  afb_sram_diode_unblock $inst
}

# a placement blockage over the diode gives up the diode's box: it is replaced by its parts below
# and above the diode's row and, within that row, left and right of the diode; returns the number
# of blockages split
proc afb_sram_diode_unblock {inst} {
  set block [afb_block]
  set ib [$inst getBBox]
  set split 0
  foreach blockage [$block getBlockages] {
    set bb [$blockage getBBox]
    if {[$bb xMax] <= [$ib xMin] || [$bb xMin] >= [$ib xMax] || [$bb yMax] <= [$ib yMin] || [$bb yMin] >= [$ib yMax]} continue
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
      error "sram diodes: [$inst getName] stands in a blockage of another kind"
    }
    set parts {}
    if {[$bb yMin] < [$ib yMin]} { lappend parts [list [$bb xMin] [$bb yMin] [$bb xMax] [$ib yMin]] }
    if {[$bb yMax] > [$ib yMax]} { lappend parts [list [$bb xMin] [$ib yMax] [$bb xMax] [$bb yMax]] }
    set y0 [expr {max([$bb yMin], [$ib yMin])}]
    set y1 [expr {min([$bb yMax], [$ib yMax])}]
    if {[$bb xMin] < [$ib xMin]} { lappend parts [list [$bb xMin] $y0 [$ib xMin] $y1] }
    if {[$bb xMax] > [$ib xMax]} { lappend parts [list [$ib xMax] $y0 [$bb xMax] $y1] }
    odb::dbBlockage_destroy $blockage
    foreach part $parts { odb::dbBlockage_create $block {*}$part }
    incr split
  }
  return $split
}

proc afb_sram_diode_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the diodes on a net, as {inst x y}
proc afb_sram_net_diodes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::afb_sram_diode_master} continue
    lappend found [list $inst {*}[afb_sram_diode_center $inst]]
  }
  return $found
}

proc afb_sram_diodes {tag} {
  set block [afb_block]
  set master [[ord::get_db] findMaster $::afb_sram_diode_master]
  if {$master eq "NULL"} { error "sram diodes: no master $::afb_sram_diode_master" }
  set width [$master getWidth]
  set reach [afb_dbu $::afb_sram_diode_reach]
  set keep [afb_dbu $::afb_sram_diode_keep]
  afb_sram_diode_sites

  # this procedure's diodes left on a net without an SRAM pin, free to join another
  set orphans {}
  set number 0
  foreach inst [$block getInsts] {
    if {![regexp {^afb_sram_diode_([0-9]+)$} [$inst getName] -> n]} continue
    set number [expr {max($number, $n)}]
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    set sram 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} { set sram 1 }
      }
    }
    if {!$sram} { lappend orphans $inst }
  }

  # each place that wants a diode: {net x y kind}
  set wants {}
  set skipped 0
  foreach macro [afb_macros] {
    set inst [lindex $macro 2]
    set keepout [afb_keepout $inst]
    set bottom [expr {[afb_pin_edge $inst] eq "bottom"}]
    set outer [expr {$bottom ? [lindex $keepout 1] : [lindex $keepout 3]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} { incr skipped; continue }
      if {[$iterm getIoType] eq "INPUT"} {
        set box [$iterm getBBox]
        lappend wants [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {$bottom ? [$box yMin] : [$box yMax]}] input]
      } else {
        foreach load [$net getITerms] {
          if {$load eq $iterm || [$load getIoType] ne "INPUT"} continue
          set gate [$load getInst]
          if {[[$gate getMaster] getName] eq $::afb_sram_diode_master || [[$gate getMaster] isBlock]} continue
          lassign [afb_sram_diode_center $gate] gx gy
          # the diode goes in the band's outer rows, level with the gate
          lappend wants [list $net $gx $outer output]
        }
      }
    }
  }

  set added 0
  set joined 0
  set far 0
  foreach want $wants {
    lassign $want net x y kind
    set near 0
    foreach diode [afb_sram_net_diodes $net] {
      lassign $diode d dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $keep} { set near 1; break }
    }
    if {$near} continue
    # an orphan diode near enough joins this net
    set reuse {}
    foreach inst $orphans {
      lassign [afb_sram_diode_center $inst] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $keep} { set reuse $inst; break }
    }
    if {$reuse ne {}} {
      set iterm [$reuse findITerm A]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
      set orphans [lsearch -all -inline -not -exact $orphans $reuse]
      incr joined
      continue
    }
    set slot [afb_sram_diode_slot $x $y $width]
    if {$slot eq {}} { error "sram diodes ($tag): no free site in the keep-out band for [$net getName]" }
    incr number
    set inst [odb::dbInst_create $block $master afb_sram_diode_$number]
    afb_sram_diode_put $inst $slot
    [$inst findITerm A] connect $net
    incr added
    if {[lindex $slot 0] > $reach} {
      incr far
      puts [format "sram diodes (%s): %s on %s stands %.2f um from its place" $tag [$inst getName] \
        [$net getName] [afb_um [lindex $slot 0]]]
    }
  }
  global_connect
  puts "sram diodes ($tag): [llength $wants] pins and gates, $added diodes added, $joined joined again,\
    $far farther than $::afb_sram_diode_reach um, $skipped clock pins on kept nets left, [llength $orphans] left on other nets"
  return [expr {$added + $joined}]
}

# Narrow gaps in the keep-out band. A diode's NWell reaches 0.24 um past its cell, and the filler
# never enters the band (a placement blockage), so two diodes two sites (0.96 um) apart leave an
# NWell gap of 0.48 um, under the kit's minimum space of 0.62 um (NW.b): A of the build of 57a7b29
# had 20 such gaps at sign-off's DRC, each between two SRAM diodes. At an ECO's end, before the
# filler, each blocked empty run in a row narrower than that space and the two overhangs (1.10 um)
# that has a cell or free (fillable) sites on both sides gets sg13g2_fill_1 cells, FIRM, each cut
# out of the blockage as the diodes are. Returns the number of fill cells added.
set ::afb_band_gap_master sg13g2_fill_1
# NW.b's 0.62 um and 0.24 um of NWell past the cell on either side
set ::afb_band_gap_space 1.10
set ::afb_band_gap_count 0
proc afb_sram_band_gaps {} {
  set block [afb_block]
  set master [[ord::get_db] findMaster $::afb_band_gap_master]
  if {$master eq "NULL"} { error "band gaps: no master $::afb_band_gap_master" }
  set space [expr {round($::afb_band_gap_space * [$block getDefUnits])}]
  # the rows by their lower edge, and each row's cells as x intervals
  set rows [dict create]
  foreach row [$block getRows] {
    set rb [$row getBBox]
    dict lappend rows [$rb yMin] [list [$rb xMin] [$rb xMax] [$rb yMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  array set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set ib [$inst getBBox]
    lappend cells([$ib yMin]) [list [$ib xMin] [$ib xMax]]
  }
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    set bb [$blockage getBBox]
    lappend boxes [list [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]]
  }
  set added 0
  dict for {ry list} $rows {
    foreach row $list {
      lassign $row rx0 rx1 ry1 site orient
      # the blocked x intervals of this row, merged
      set blocked {}
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $ry || $by0 >= $ry1 || $bx1 <= $rx0 || $bx0 >= $rx1} continue
        lappend blocked [list [expr {max($bx0, $rx0)}] [expr {min($bx1, $rx1)}]]
      }
      if {![llength $blocked]} continue
      set merged {}
      foreach iv [lsort -integer -index 0 $blocked] {
        if {[llength $merged] && [lindex $iv 0] <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], [lindex $iv 1])}]
        } else {
          lappend merged $iv
        }
      }
      set used [expr {[info exists cells($ry)] ? [lsort -integer -index 0 $cells($ry)] : {}}]
      foreach iv $merged {
        lassign $iv b0 b1
        # the empty runs of this blocked interval: it minus the cells in it
        set at $b0
        set runs {}
        foreach cell $used {
          lassign $cell c0 c1
          if {$c1 <= $at} continue
          if {$c0 >= $b1} break
          if {$c0 > $at} { lappend runs [list $at $c0] }
          set at [expr {max($at, $c1)}]
        }
        if {$at < $b1} { lappend runs [list $at $b1] }
        foreach run $runs {
          lassign $run g0 g1
          if {$g1 - $g0 >= $space || $g0 <= $rx0 || $g1 >= $rx1} continue
          if {($g0 - $rx0) % $site || ($g1 - $g0) % $site} {
            error "band gaps: the empty run [afb_um $g0] to [afb_um $g1] um in the row at [afb_um $ry] um is off the site grid"
          }
          for {set x $g0} {$x < $g1} {incr x $site} {
            set name afb_band_fill_[incr ::afb_band_gap_count]
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} { error "band gaps: $name exists already" }
            $inst setOrient $orient
            $inst setLocation $x $ry
            $inst setPlacementStatus FIRM
            afb_sram_diode_unblock $inst
            incr added
          }
        }
      }
    }
  }
  puts "band gaps: $added fill cells in blocked runs narrower than [afb_um $space] um"
  return $added
}

# Spare-cell groups for a metal-only fix after tapeout (doc/plan.rst, Spare cells). Sourced from
# flow/afb/place.tcl after global placement, before the scan chains are stitched, so that
# detailed placement legalizes the groups and the spare flip-flops go onto the chains.
#
# Each group is twelve spare cells and their three tie cells, on two rows around a point of a
# grid of AFB_SPARE_COLUMNS x AFB_SPARE_ROWS over the core (default 9 x 6). A grid point inside an
# SRAM keep-out moves to the nearest place in the rows outside it; groups are then added and
# dropped until every point of the rows is within AFB_SPARE_REACH um (default 148) of a group and
# every group serves some point alone (afb_spare_centres). Names begin with spare_ (cells and
# nets): spare_gNN_<cell>. After detailed placement afb_spare_fix (flow/afb/spares_fixed.tcl)
# fixes the groups in place.
#
# Ties: each tie cell drives 8 pins, the kit's fanout limit. The combinational spares, their
# tie cells and the tie nets are dont_touch, so that no repair resizes, removes or buffers them
# (repair_design, repair_timing, recover_power, remove_buffers, the route ECO's slew buffers);
# global_connect passes over dont_touch cells, so their supplies are connected first. An ECO that
# uses a spare clears its dont_touch, and that of the tie nets it leaves, before connecting it.
# The spare flip-flop is left free: it is a sink of the clock tree, and a dont_touch flop stops
# the tree builder (ODB-0370). It is a scan flop like every other flop of the block: clock on
# core_clk, SCE on scan_en, SCD and Q on a chain (afb_scan_stitch), D low, RESET_B high.

source $::env(AFB_HOME)/flow/afb/setup.tcl
source $::env(AFB_HOME)/flow/afb/scan.tcl

# the cells of a group: suffix, master, pins on the tie net lo_a, lo_b or hi, and the row (0 or 1)
# of the group's two rows. The order in a row is the order here.
set ::afb_spare_mix {
  sdff    sg13g2_sdfrbpq_1 {D lo_a RESET_B hi}             0
  mux2    sg13g2_mux2_1    {A0 lo_b A1 lo_b S lo_b}         0
  inv_a   sg13g2_inv_1     {A lo_a}                         0
  inv_b   sg13g2_inv_1     {A lo_a}                         0
  tiehi   sg13g2_tiehi     {}                               0
  tielo_a sg13g2_tielo     {}                               0
  xor2    sg13g2_xor2_1    {A lo_b B lo_b}                  1
  buf     sg13g2_buf_4     {A lo_a}                         1
  nand2_a sg13g2_nand2_1   {A hi B hi}                      1
  nand2_b sg13g2_nand2_1   {A hi B hi}                      1
  nor2_a  sg13g2_nor2_1    {A lo_a B lo_a}                  1
  nor2_b  sg13g2_nor2_1    {A lo_a B lo_a}                  1
  a21oi   sg13g2_a21oi_1   {A1 lo_b A2 lo_b B1 lo_b}        1
  o21ai   sg13g2_o21ai_1   {A1 hi A2 hi B1 hi}              1
  tielo_b sg13g2_tielo     {}                               1
}
# tie net: its tie cell and that cell's output pin
set ::afb_spare_ties {lo_a {tielo_a L_LO} lo_b {tielo_b L_LO} hi {tiehi L_HI}}

# free stretches of each row outside the keep-outs: dict of row lower edge to {x0 x1} pairs
proc afb_spare_free_rows {} {
  set block [afb_block]
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach b $blockages {
      lassign $b bx0 by0 bx1 by1
      if {$by1 <= [$box yMin] || $by0 >= [$box yMax]} continue
      set cut {}
      foreach s $stretches {
        lassign $s x0 x1
        if {$bx1 <= $x0 || $bx0 >= $x1} { lappend cut $s; continue }
        if {$bx0 > $x0} { lappend cut [list $x0 $bx0] }
        if {$bx1 < $x1} { lappend cut [list $bx1 $x1] }
      }
      set stretches $cut
    }
    dict lappend free [$box yMin] {*}$stretches
  }
  return $free
}

# whether a group centred at x (dbu) fits in the free rows: half its width on each side, in the
# row whose lower edge is row and the next one up
proc afb_spare_fits {free x row half height} {
  foreach r [list $row [expr {$row + $height}]] {
    if {![dict exists $free $r]} { return 0 }
    set ok 0
    foreach s [dict get $free $r] {
      if {[lindex $s 0] <= $x - $half && [lindex $s 1] >= $x + $half} { set ok 1 }
    }
    if {!$ok} { return 0 }
  }
  return 1
}

# the nearest place to gx, gy (dbu) where a group fits, as {x row}
proc afb_spare_snap {free gx gy half height} {
  set base [tcl::mathfunc::min {*}[dict keys $free]]
  set grow [expr {$base + (($gy - $base) / $height) * $height}]
  if {[afb_spare_fits $free $gx $grow $half $height]} { return [list $gx $grow] }
  set best {}
  dict for {row stretches} $free {
    set dy [expr {$row + $height - $gy}]
    if {$best ne {} && abs($dy) >= $best_d} continue
    foreach s $stretches {
      lassign $s x0 x1
      for {set x [expr {$x0 + $half}]} {$x <= $x1 - $half} {incr x [afb_dbu 4]} {
        set d [expr {hypot($x - $gx, $dy)}]
        if {$best ne {} && $d >= $best_d} continue
        if {[afb_spare_fits $free $x $row $half $height]} { set best [list $x $row]; set best_d $d }
      }
    }
  }
  return $best
}

# The group centres, each as {x row}. First a grid of columns x rows over the core, each point
# moved to the nearest place where a group fits if it lies in a keep-out, and points that land
# within 40 um of another dropped. Then, while a point of the rows is more than reach um from
# every centre, a group goes to the middle of the uncovered points around the farthest one.
# Last, groups that no point needs (every point that they serve is within reach of another) go,
# the most redundant first.
proc afb_spare_centres {columns rows reach} {
  set block [afb_block]
  set core [$block getCoreArea]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set half [afb_dbu 16]
  set free [afb_spare_free_rows]
  set centres {}
  set moved 0
  set width [expr {[$core xMax] - [$core xMin]}]
  set tall [expr {[$core yMax] - [$core yMin]}]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set gx [expr {[$core xMin] + round($width * ($i + 0.5) / $columns)}]
      set gy [expr {[$core yMin] + round($tall * ($j + 0.5) / $rows)}]
      set best [afb_spare_snap $free $gx $gy $half $height]
      if {$best ne [list $gx [expr {[tcl::mathfunc::min {*}[dict keys $free]] + (($gy - [tcl::mathfunc::min {*}[dict keys $free]]) / $height) * $height}]]} {
        incr moved
        puts [format "spares: grid point (%.1f, %.1f) moves to (%.1f, %.1f)" [afb_um $gx] [afb_um $gy] \
          [afb_um [lindex $best 0]] [afb_um [expr {[lindex $best 1] + $height}]]]
      }
      set same 0
      foreach c $centres {
        if {hypot([lindex $c 0] - [lindex $best 0], [lindex $c 1] - [lindex $best 1]) < [afb_dbu 40]} { set same 1 }
      }
      if {!$same} { lappend centres $best }
    }
  }
  set from_grid [llength $centres]

  # points of the rows outside the keep-outs: every 8 um along every second row
  set points {}
  set index 0
  dict for {row stretches} $free {
    if {[incr index] % 2} continue
    set y [expr {$row + $height / 2}]
    foreach s $stretches {
      lassign $s x0 x1
      for {set x [expr {$x0 + [afb_dbu 4]}]} {$x < $x1} {incr x [afb_dbu 8]} { lappend points [list $x $y] }
    }
  }
  set limit [afb_dbu $reach]
  # the centre is at the boundary of its two rows
  proc centre_xy {c height} { return [list [lindex $c 0] [expr {[lindex $c 1] + $height}]] }
  set near {}
  foreach p $points {
    set d 1e12
    foreach c $centres {
      lassign [centre_xy $c $height] cx cy
      set d [expr {min($d, hypot([lindex $p 0] - $cx, [lindex $p 1] - $cy))}]
    }
    lappend near $d
  }
  set added 0
  while 1 {
    set far -1
    set far_d 0
    set i 0
    foreach d $near {
      if {$d > $far_d} { set far_d $d; set far $i }
      incr i
    }
    if {$far_d <= $limit} break
    # the uncovered points within reach of the farthest one, and the middle of their box
    lassign [lindex $points $far] fx fy
    set box [list $fx $fy $fx $fy]
    foreach p $points d $near {
      if {$d <= $limit} continue
      lassign $p px py
      if {hypot($px - $fx, $py - $fy) > $limit} continue
      set box [list [expr {min([lindex $box 0], $px)}] [expr {min([lindex $box 1], $py)}] \
                    [expr {max([lindex $box 2], $px)}] [expr {max([lindex $box 3], $py)}]]
    }
    set mx [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set my [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set best [afb_spare_snap $free $mx $my $half $height]
    lassign [centre_xy $best $height] cx cy
    if {hypot($cx - $fx, $cy - $fy) > $limit} {
      set best [afb_spare_snap $free $fx $fy $half $height]
      lassign [centre_xy $best $height] cx cy
    }
    lappend centres $best
    incr added
    puts [format "spares: a group added at (%.1f, %.1f) for the row point (%.1f, %.1f), %.1f um from the others" \
      [afb_um $cx] [afb_um $cy] [afb_um $fx] [afb_um $fy] [afb_um $far_d]]
    set new {}
    foreach p $points d $near {
      lappend new [expr {min($d, hypot([lindex $p 0] - $cx, [lindex $p 1] - $cy))}]
    }
    set near $new
    if {$added > 100} { error "spares: no cover of the rows within $reach um" }
  }

  # drop the groups that no point needs
  set dropped 0
  while 1 {
    # for each point its nearest and second nearest centre
    set need [dict create]
    foreach p $points {
      set d1 1e12
      set d2 1e12
      set c1 -1
      set k 0
      foreach c $centres {
        lassign [centre_xy $c $height] cx cy
        set d [expr {hypot([lindex $p 0] - $cx, [lindex $p 1] - $cy)}]
        if {$d < $d1} { set d2 $d1; set d1 $d; set c1 $k } elseif {$d < $d2} { set d2 $d }
        incr k
      }
      # a point served by c1 alone keeps c1
      if {$d2 > $limit} { dict set need $c1 1 }
    }
    set spare {}
    for {set k 0} {$k < [llength $centres]} {incr k} {
      if {![dict exists $need $k]} { lappend spare $k }
    }
    if {![llength $spare]} break
    # the one with the most groups within reach goes first
    set best -1
    foreach k $spare {
      lassign [centre_xy [lindex $centres $k] $height] kx ky
      set crowd 0
      foreach c $centres {
        lassign [centre_xy $c $height] cx cy
        if {hypot($kx - $cx, $ky - $cy) < $limit} { incr crowd }
      }
      if {$best < 0 || $crowd > $best_crowd} { set best $k; set best_crowd $crowd }
    }
    lassign [centre_xy [lindex $centres $best] $height] kx ky
    puts [format "spares: the group at (%.1f, %.1f) dropped, %d groups within reach" [afb_um $kx] [afb_um $ky] $best_crowd]
    set centres [lreplace $centres $best $best]
    incr dropped
  }
  puts [format "spares: %d grid points moved out of the keep-outs"  $moved]
  puts [format "spares: %d centres from the %d x %d grid, %d added to reach every row point within %.0f um, %d dropped that no point needs" \
    $from_grid $columns $rows $added $reach $dropped]
  return $centres
}

proc afb_spare_groups {} {
  set columns [expr {[info exists ::env(AFB_SPARE_COLUMNS)] ? $::env(AFB_SPARE_COLUMNS) : 9}]
  set rows [expr {[info exists ::env(AFB_SPARE_ROWS)] ? $::env(AFB_SPARE_ROWS) : 6}]
  set block [afb_block]
  set db [ord::get_db]
  set clock [afb_inside_net core_clk]
  set enable [afb_inside_net scan_en]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set orients [dict create]
  foreach row [$block getRows] { dict set orients [[$row getBBox] yMin] [$row getOrient] }
  set base [tcl::mathfunc::min {*}[dict keys $orients]]

  set reach [expr {[info exists ::env(AFB_SPARE_REACH)] ? $::env(AFB_SPARE_REACH) : 148}]
  set centres [afb_spare_centres $columns $rows $reach]
  set keep {}
  set group 0
  set cells 0
  set area 0.0
  foreach centre $centres {
    incr group
    set tag [format "spare_g%02d" $group]
    lassign $centre cx row0
    # tie nets first
    set nets [dict create]
    foreach {net tie} $::afb_spare_ties {
      dict set nets $net [odb::dbNet_create $block "${tag}_$net"]
    }
    # each row's cells, centred on the group's point
    foreach r {0 1} {
      set width 0
      foreach {suffix master pins row} $::afb_spare_mix {
        if {$row == $r} { incr width [[$db findMaster $master] getWidth] }
      }
      set x [expr {$cx - $width / 2}]
      set x [expr {$x - ($x % $site)}]
      set y [expr {$row0 + $r * $height}]
      foreach {suffix master pins row} $::afb_spare_mix {
        if {$row != $r} continue
        set m [$db findMaster $master]
        set inst [odb::dbInst_create $block $m "${tag}_$suffix"]
        $inst setOrient [dict get $orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$m getWidth]
        incr cells
        set area [expr {$area + [afb_um [$m getWidth]] * [afb_um [$m getHeight]]}]
        foreach {pin net} $pins {
          [$inst findITerm $pin] connect [dict get $nets $net]
        }
        foreach {net tie} $::afb_spare_ties {
          if {[lindex $tie 0] eq $suffix} { [$inst findITerm [lindex $tie 1]] connect [dict get $nets $net] }
        }
        if {$suffix eq "sdff"} {
          [$inst findITerm CLK] connect $clock
          [$inst findITerm SCE] connect $enable
          [$inst findITerm Q] connect [odb::dbNet_create $block "${tag}_q"]
        } else {
          lappend keep $inst
        }
      }
    }
    dict for {net handle} $nets {
      set loads [llength [afb_net_loads $handle]]
      if {$loads > 8} { error "spares: $tag $net drives $loads pins, over the fanout limit of 8" }
      lappend keep $handle
    }
  }
  # supplies first: global_connect passes over dont_touch cells
  global_connect
  foreach object $keep { $object setDoNotTouch 1 }
  puts [format "spares: %d groups of %d cells from a %d x %d grid, %d cells, %.1f um2" \
    $group [expr {[llength $::afb_spare_mix] / 4}] $columns $rows $cells $area]
  return $group
}

# After detailed placement (POST_DETAIL_PLACE_TCL, flow/afb/spares_fixed.tcl): the combinational
# spares and their tie cells are FIXED where the legalizer put them, so that the later
# legalizations (clock tree, global route repair, the ECOs) place new cells around them and a
# group stays together. The spare flops stay PLACED, like every sink of the tree.
proc afb_spare_fix {} {
  set fixed 0
  foreach inst [[afb_block] getInsts] {
    if {![string match spare_g* [$inst getName]] || ![$inst isDoNotTouch]} continue
    $inst setPlacementStatus FIRM
    incr fixed
  }
  puts "spares: $fixed spare and tie cells fixed in place"
  return $fixed
}

source $::env(AFB_HOME)/flow/afb/setup.tcl

# The tree builder inserts no buffer on a short branch, so the root of a small gated branch can
# drive every buffer of its last level (up to 32). Its clusters of a gated branch are also not
# bounded in size: in the first full pass one leaf buffer drove two registers 410 um away from its
# other three, and their clock pins saw 614 ps of slew at the typical corner.
# A clock net with more loads than the kit's fanout limit, or a leaf net (no buffer among its
# loads) whose loads span more than AFB_CLOCK_SPREAD_UM (half perimeter, default 300 um; in the
# first full pass about 30 leaf nets of 1,570 did), is split into groups of nearby loads, at most the
# limit each, each behind its own buffer at the group's centre.
set ::afb_clock_spread [expr {[info exists ::env(AFB_CLOCK_SPREAD_UM)] ? $::env(AFB_CLOCK_SPREAD_UM) : 300}]

proc afb_clock_groups {keyed limit spread} {
  # greedy: the load furthest west starts a group, which takes its nearest loads within the spread
  set left [lsort -integer -index 0 $keyed]
  set groups {}
  while {[llength $left]} {
    lassign [lindex $left 0] x0 y0
    set near {}
    foreach item $left {
      lassign $item x y
      lappend near [list [expr {abs($x - $x0) + abs($y - $y0)}] $item]
    }
    set group {}
    set rest {}
    foreach pair [lsort -integer -index 0 $near] {
      lassign $pair distance item
      if {[llength $group] < $limit && $distance <= $spread} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    lappend groups $group
    set left [lsort -integer -index 0 $rest]
  }
  return $groups
}

proc afb_split_clock_net {net master limit} {
  set block [afb_block]
  set loads {}
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lappend loads $iterm
    if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} { set trunk 1 }
  }
  if {![llength $loads]} { return 0 }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set spread [afb_dbu $::afb_clock_spread]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  # a net that drives buffers is a trunk, which spans the distance on purpose
  if {[llength $loads] <= $limit && ($trunk || $extent <= $spread)} { return 0 }
  set groups [afb_clock_groups $keyed $limit [expr {$spread / 2}]]
  if {[llength $groups] < 2} { return 0 }
  set added 0
  foreach group $groups {
    set name "clksplit_[incr ::afb_clock_splits]"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set x 0
    set y 0
    foreach item $group {
      lassign $item load_x load_y iterm
      $iterm disconnect
      $iterm connect $branch
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

set ::afb_clock_splits 0
set master [[ord::get_db] findMaster sg13g2_buf_8]
set added 0
for {set pass 0} {$pass < 3} {incr pass} {
  set nets {}
  foreach net [[afb_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[string match {clk*} [[$driver getInst] getName]] || [$driver getMTerm] eq [[[$driver getInst] getMaster] findMTerm GCLK]} {
      lappend nets $net
    }
  }
  set count 0
  foreach net $nets {
    incr count [afb_split_clock_net $net $master 8]
  }
  incr added $count
  if {!$count} break
}
puts "clock fanout: $added buffers added"

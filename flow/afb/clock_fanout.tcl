source $::env(AFB_HOME)/flow/afb/setup.tcl

# The tree builder inserts no buffer on a short branch, so the root of a small gated branch can
# drive every buffer of its last level (up to 32). Loads beyond the kit's fanout of 8 are split
# into groups of 8, by position, each behind its own buffer at the group's centre.
proc afb_split_clock_net {net master limit} {
  set block [afb_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  if {[llength $loads] <= $limit} { return 0 }
  set keyed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list $x $y $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set added 0
  for {set first 0} {$first < [llength $keyed]} {incr first $limit} {
    set group [lrange $keyed $first [expr {$first + $limit - 1}]]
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

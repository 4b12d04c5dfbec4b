# usage: openroad -exit worst_paths.tcl with AFB_HOME, AFB_ODB, AFB_CORNER (slow: setup, fast:
# hold), AFB_MODE (func or shift), AFB_SPEF (the sign-off's extraction at that corner) and
# AFB_REPORT (that sign-off run's report.json); prints the five worst paths and compares the worst
# slack with the sign-off's
set corner $::env(AFB_CORNER)
set mode $::env(AFB_MODE)
foreach name {AFB_ODB AFB_SPEF AFB_REPORT} {
  if {![file isfile $::env($name)]} { error "$name: no file $::env($name)" }
}

# libraries of one corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
lassign [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C max setup}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C min hold}
} $corner] cells macros signoff_corner delay check
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$macros.lib
}
read_db $::env(AFB_ODB)

set ::clock_tree_built 1
read_sdc $::env(AFB_HOME)/constraints/afb_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(AFB_SPEF)
puts "$check paths, $corner corner, mode $mode, parasitics [file tail $::env(AFB_SPEF)]"
puts ""

# the clock edge that launched an output arriving at time: the latest one before it
proc launch_at {pin delay time} {
  set launch ""
  foreach edge {rise fall} {
    set edge_time [get_property $pin arrival_${delay}_$edge]
    if {![string is double -strict $edge_time] || $edge_time > $time} continue
    if {$launch eq "" || $edge_time > $launch} { set launch $edge_time }
  }
  return $launch
}

# Path ends do not survive later timing queries, so their points are copied out first.
set paths {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  set points {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    lappend points [list [get_full_name $pin] [get_property $point arrival] [get_property $pin direction]]
  }
  lappend paths [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] $points]
}

# The excerpt of each path: its ends, slack, and the arc with the largest delay, as a share of
# the data path from the launching clock pin.
set excerpts {}
foreach path $paths {
  lassign $path slack start finish points
  set stages {}
  set previous ""
  set first ""
  foreach point $points {
    lassign $point name time direction
    set pin [get_pins -quiet $name]
    if {$previous eq ""} {
      set first $time
      # A register's clock-to-output arc comes before the first point (a two-port SRAM's port B
      # data comes from B_CLK).
      if {[llength $pin] && [regsub {/[^/]+$} $name {} instance]} {
        set port [regsub {^([^_]+)_.*} [get_property $pin lib_pin_name] {\1}]
        set clock_pins {}
        foreach clock_pin [get_pins -quiet $instance/*] {
          if {![get_property $clock_pin is_register_clock]} continue
          if {[string match ${port}_* [get_property $clock_pin lib_pin_name]]} {
            set clock_pins [linsert $clock_pins 0 $clock_pin]
          } else {
            lappend clock_pins $clock_pin
          }
        }
        foreach clock_pin $clock_pins {
          set launch [launch_at $clock_pin $delay $time]
          if {$launch eq ""} continue
          set first $launch
          lappend stages [list [expr {$time - $launch}] \
            "$instance [get_property [get_cells $instance] ref_name] [get_property $clock_pin lib_pin_name] -> [get_property $pin lib_pin_name]"]
          break
        }
      }
    } elseif {$direction eq "output"} {
      set instance [get_full_name [get_cells -of_objects $pin]]
      lappend stages [list [expr {$time - [lindex $previous 1]}] \
        "$instance [get_property [get_cells $instance] ref_name] [file tail [lindex $previous 0]] -> [get_property $pin lib_pin_name]"]
    } else {
      set net [expr {[llength $pin] ? [get_full_name [get_nets -of_objects $pin]] : $name}]
      lappend stages [list [expr {$time - [lindex $previous 1]}] "wire $net to $name"]
    }
    set previous [list $name $time]
  }
  set total [expr {[lindex $previous 1] - $first}]
  set top [lindex [lsort -real -decreasing -index 0 $stages] 0]
  set buffers 0
  set buffer_delay 0.0
  foreach stage $stages {
    if {![regexp { sg13g2_(buf|dlygate)\w* } [lindex $stage 1]]} continue
    incr buffers
    set buffer_delay [expr {$buffer_delay + [lindex $stage 0]}]
  }
  # clock skew: the capturing register's clock pin against the launching one
  set skew ""
  if {$first ne [lindex $points 0 1] && [regsub {/[^/]+$} $finish {} instance]} {
    foreach clock_pin [get_pins -quiet $instance/*] {
      if {[get_property $clock_pin is_register_clock]} {
        set skew [expr {[get_property $clock_pin arrival_${delay}_rise] - $first}]
        break
      }
    }
  }
  lappend excerpts [list $slack $start $finish $total [llength $stages] $buffers $buffer_delay $skew {*}$top]
}
if {![llength $excerpts]} { error "no $check path found" }

set index 0
foreach excerpt [lrange [lsort -real -index 0 $excerpts] 0 4] {
  lassign $excerpt slack start finish total count buffers buffer_delay skew largest arc
  set share [expr {$total > 0 ? 100.0 / $total : 0.0}]
  puts [format "%d. slack %+.3f ns" [incr index] $slack]
  puts "   from $start"
  puts "   to   $finish"
  puts [format "   data path %.3f ns in %d arcs, largest %.3f ns (%.0f%%): %s" $total $count $largest \
    [expr {$share * $largest}] $arc]
  puts [format "   %d buffer and delay cells on the path, %.3f ns (%.0f%%)" $buffers $buffer_delay [expr {$share * $buffer_delay}]]
  if {$skew ne ""} { puts [format "   capture clock %+.3f ns from the launch clock" $skew] }
}
puts ""

# against the sign-off run's own figure
set key ${check}_slack_${mode}_${signoff_corner}_ns
set handle [open $::env(AFB_REPORT)]
set report [read $handle]
close $handle
if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $report -> signoff]} { error "no $key in $::env(AFB_REPORT)" }
set worst [lindex [lsort -real -index 0 $excerpts] 0 0]
puts [format "worst %s slack %+.3f ns here, %+.3f ns in the sign-off report (%s), difference %+.3f ns" \
  $check $worst $signoff $key [expr {$worst - $signoff}]]

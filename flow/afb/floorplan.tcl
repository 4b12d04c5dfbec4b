source $::env(AFB_HOME)/flow/afb/setup.tcl
source $::env(AFB_HOME)/flow/afb/scan.tcl

# scan flops, ahead of the power grid
afb_scan_replace

set block [afb_block]
set core [$block getCoreArea]
set x0 [afb_um [$core xMin]]
set y0 [afb_um [$core yMin]]
set x1 [afb_um [$core xMax]]
set y1 [afb_um [$core yMax]]
set lanes [afb_lane_count]
set band [expr {($y1 - $y0) / $lanes}]
set row 3.78
set site 0.48

proc afb_place {inst x y orient} {
  upvar row row site site x0 x0 y0 y0
  set x [expr {$x0 + floor(($x - $x0) / $site + 1e-6) * $site}]
  set y [expr {$y0 + floor(($y - $y0) / $row + 1e-6) * $row}]
  $inst setOrient $orient
  $inst setLocation [afb_dbu $x] [afb_dbu $y]
  $inst setPlacementStatus FIRM
}

# macro columns
set lane_x [expr {$x0 + 250.0}]
set router_channel 70.0
set writer_channel 120.0
set column_right [expr {$x1 - $router_channel}]

# context SRAMs at the top of their lane band, pins down to the lane logic
foreach macro [afb_macros] {
  lassign $macro role key inst
  set height [afb_um [[$inst getMaster] getHeight]]
  set width [afb_um [[$inst getMaster] getWidth]]
  switch $role {
    ctx {
      afb_place $inst $lane_x [expr {$y0 + ($key + 1) * $band - $height}] R0
    }
    state {
      set state_left [expr {$column_right - $width}]
      afb_place $inst $state_left [expr {$y1 - $height}] R0
    }
    frame {
      set x [expr {$column_right - $width}]
      # Both ports of the two-port buffer sit on its bottom edge. madi1 and madi0 face the
      # writer and read channel between them, and aes3 faces the checker above.
      switch $key {
        madi1 { afb_place $inst $x $y0 MX }
        madi0 { afb_place $inst $x [expr {$y0 + $height + $writer_channel}] R0 }
        aes3 { afb_place $inst $x [expr {$y0 + 2 * $height + $writer_channel + 40.0}] MX }
      }
    }
  }
}

# pins
proc afb_pins {names side first last} {
  set die [[afb_block] getDieArea]
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set layer [expr {$side in {west east} ? "Metal3" : "Metal2"}]
  set size [expr {$side in {west east} ? {1.0 0.24} : {0.24 1.0}}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    switch $side {
      west { set location [list [afb_um [$die xMin]] [expr {round($along / 0.42) * 0.42}]] }
      east { set location [list [afb_um [$die xMax]] [expr {round($along / 0.42) * 0.42}]] }
      south { set location [list [expr {round($along / 0.48) * 0.48}] [afb_um [$die yMin]]] }
      north { set location [list [expr {round($along / 0.48) * 0.48}] [afb_um [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc afb_bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# west: each lane's lines beside its band, below its SRAM, and MADI at the south end
set sram_height 64.36
for {set lane 0} {$lane < $lanes} {incr lane} {
  set first_port [expr {32 * $lane / $lanes}]
  set last_port [expr {32 * ($lane + 1) / $lanes - 1}]
  set ports {}
  for {set port $first_port} {$port <= $last_port} {incr port} { lappend ports "aes_line\[$port\]" }
  set bottom [expr {$y0 + $lane * $band + ($lane == 0 ? 0.45 * $band : 20.0)}]
  set top [expr {$y0 + ($lane + 1) * $band - $sram_height - 40.0}]
  afb_pins $ports west $bottom $top
}
set madi [concat [afb_bus madi0_symbol 5] madi0_valid [afb_bus madi1_symbol 5] madi1_valid]
afb_pins $madi west [expr {$y0 + 5.0}] [expr {$y0 + 0.4 * $band}]

# east: router request and response along the router channel, beside the frame buffers
set router [concat rtr_req_valid [afb_bus rtr_req_channel 8] rtr_rsp_valid [afb_bus rtr_rsp_sample 32]]
afb_pins $router east [expr {$y0 + 10.0}] [expr {$y0 + 3 * 136.97 + $writer_channel + 40.0}]

# North: ahb over the east third, west of the state SRAM. Above the SRAM a pin has no way
# down, since the macro blocks Metal1 to Metal4 up to 15 um from the edge, and global
# routing overflowed there.
set ahb [concat ahb_hsel [afb_bus ahb_haddr 12] [afb_bus ahb_htrans 2] ahb_hwrite [afb_bus ahb_hsize 3] \
  [afb_bus ahb_hwdata 32] ahb_hready ahb_hreadyout ahb_hresp [afb_bus ahb_hrdata 32] ahb_irq]
afb_pins $ahb north [expr {$x0 + 2.0 * ($x1 - $x0) / 3.0 + 2.0}] [expr {$state_left - 30.0}]

# south: clocks, resets and scan about the middle
set middle [expr {($x0 + $x1) / 2.0}]
set south [concat [afb_bus scan_in 8] scan_en test_mode rst_core_n core_clk fabric_clk rst_fabric_n [afb_bus scan_out 8]]
afb_pins $south south [expr {$middle - 110.0}] [expr {$middle + 110.0}]

# usage: openroad -exit view_layout.tcl with AFB_ODB and AFB_VIEW_DIR
read_db $::env(AFB_ODB)
set out $::env(AFB_VIEW_DIR)

# abstract: pins, supply straps, and each layer that the block uses obstructed over the whole die
write_abstract_lef -bloat_occupied_layers $out/afb.lef

# netlists without the cells that have no signal pin (filler)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
puts "left out of the netlists: [lsort $physical]"
write_verilog -remove_cells $physical $out/afb.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/afb_pg.v

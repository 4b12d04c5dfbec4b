# decoupling ahead of detailed routing (doc/plan.rst, Decoupling)
# Capacitances are the kit's typical values at 1.2 V from an ngspice AC run of each cell, in fF.
# insert_decap places them where the static drop is highest, so the grid is analyzed first.
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD
insert_decap -target_cap 400000 -cells {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
global_connect

set decap_cells 0
set decap_cap 0.0
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_decap_8 { incr decap_cells; set decap_cap [expr {$decap_cap + 35.5}] }
    sg13g2_decap_4 { incr decap_cells; set decap_cap [expr {$decap_cap + 17.9}] }
  }
}
puts [format "decap: %d cells, %.1f pF" $decap_cells [expr {$decap_cap / 1000.0}]]

# Before global routing (PRE_GLOBAL_ROUTE_TCL): the routing limits of flow/afb/route_layers.tcl,
# then a protection diode at each SRAM signal pin (flow/afb/sram_diodes.tcl), placed in the free
# sites of the keep-out band and checked as legal placement.
source $::env(AFB_HOME)/flow/afb/route_layers.tcl
source $::env(AFB_HOME)/flow/afb/setup.tcl
source $::env(AFB_HOME)/flow/afb/sram_diodes.tcl
afb_sram_diodes "global route"
check_placement -verbose

export DESIGN_NAME = afb
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

export VERILOG_FILES ?= $(AFB_VERILOG_FILES)
export SDC_FILE = $(AFB_HOME)/flow/afb/afb.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7142

# kit SRAMs: the platform folder lacks the 256x32 and two-port views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# The platform folder carries an older copy of the standard cells' Liberty (0.1.3), which times
# these paths about 0.3 ns faster than the kit's own (0.1.4) that sign-off reads.
CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(AFB_HOME)/flow/afb/size.tcl
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.454
export CORE_MARGIN = 10
export MAKE_TRACKS = $(AFB_HOME)/flow/afb/tracks.tcl
export FASTROUTE_TCL = $(AFB_HOME)/flow/afb/fastroute.tcl
export POST_FLOORPLAN_TCL = $(AFB_HOME)/flow/afb/floorplan.tcl
export MACRO_PLACE_HALO = 20 20
export POST_MACRO_PLACE_TCL = $(AFB_HOME)/flow/afb/keepout.tcl
export PDN_TCL = $(AFB_HOME)/flow/afb/pdn.tcl

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(AFB_HOME)/flow/afb/place.tcl
export TNS_END_PERCENT = 100

# clock tree
# Leaves of 8 keep the kit's fanout limit. Branch buffers are placed where the tree wants them
# and then legalized: with obstruction-aware placement they were pushed out of the context
# SRAMs into one column, and drove the sampler strip's leaves over 1,000 um of wire.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 150 \
  -distance_between_buffers 300 -no_obstruction_aware \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_8
export PRE_CTS_TCL = $(AFB_HOME)/flow/afb/clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AFB_HOME)/flow/afb/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(AFB_HOME)/flow/afb/fastroute.tcl
export SKIP_REPORT_METRICS = 1

# finishing: filler only, decaps would break the Metal1 rules once routed
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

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
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AFB_HOME)/flow/afb/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_REPORT_METRICS = 1

# finishing: filler only, decaps would break the Metal1 rules once routed
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export DESIGN_NAME = afb
export PLATFORM = ihp-sg13g2
# eight threads in every step, so that a rebuild repeats exactly
override NUM_CORES := 8
export NUM_CORES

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

# The kit's own Liberty (0.1.4) is read at every corner. Sign-off reads the platform folder's older
# copy (0.1.3), whose delay tables are the same; 0.1.4 gives many input pins a capacitance range
# where 0.1.3 has one value, so the flow's loads are at least those that sign-off sees.
CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# Parasitics. Wire and via RC fitted to the sign-off extraction of a routed build
# (flow/afb/rc.tcl, written by scripts/rc_fit.py, see 'make rc-fit'); the platform's values were
# about half the extracted loads. Extraction after routing uses the kit's OpenRCX rules (the
# platform's rcx_patterns.rules differ; the Makefile passes RCX_RULES on the command line, since
# the platform sets it unconditionally), with the capacitance of the interconnect corners that
# sign-off extracts: 1.12 times nominal at the slow corner and 0.88 times at the fast one.
export LAYER_PARASITICS_FILE = $(AFB_HOME)/flow/afb/rc.tcl
export AFB_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export AFB_CAP_SCALE = slow=1.12 fast=0.88

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(AFB_HOME)/flow/afb/size.tcl
# The outline fixed at RTL freeze: 54% utilization of the frozen RTL's synthesized area at 2.2:1,
# as CORE_UTILIZATION = 54, CORE_ASPECT_RATIO = 0.454 and CORE_MARGIN = 10 gave it (doc/plan.rst).
export DIE_AREA = 0 0 2236.485 1026.285
export CORE_AREA = 10.08 11.34 2226.24 1013.04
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
# the spare-cell groups stay where detailed placement put them (flow/afb/spares.tcl)
export POST_DETAIL_PLACE_TCL = $(AFB_HOME)/flow/afb/spares_fixed.tcl

# clock tree
# Leaves of 8 keep the kit's fanout limit. Branch buffers are placed where the tree wants them
# and then legalized: with obstruction-aware placement they were pushed out of the context
# SRAMs into one column, and drove the sampler strip's leaves over 1,000 um of wire. The root
# buffer is also the buffer of every upper level of each gate's tree, so it is the 8x buffer, not
# the 16x (doc/plan.rst, Clocking).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 150 \
  -distance_between_buffers 300 -no_obstruction_aware \
  -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4
export PRE_CTS_TCL = $(AFB_HOME)/flow/afb/clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AFB_HOME)/flow/afb/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(AFB_HOME)/flow/afb/global_route.tcl
export SKIP_REPORT_METRICS = 1

# decoupling cells where the static drop is highest, placed before detailed routing so that they
# route clean
export PRE_DETAIL_ROUTE_TCL = $(AFB_HOME)/flow/afb/decap.tcl

# repair on the extracted routed design, then route the changed nets again (ahead of the filler)
export PRE_FILLCELL_TCL = $(AFB_HOME)/flow/afb/eco_route.tcl
# a third round: the fifth pass's second round rerouted a net of lane 0's bit mask to 2.35 ns
export AFB_ECO_ROUNDS ?= 6

# finishing: filler only, since decaps placed after routing would break the Metal1 rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

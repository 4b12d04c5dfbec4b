# Records drawn from a built database: cell area by cause, the floorplan and clock tree pictures
# and the worst paths. Outputs go to RECORDS, the pictures to runs/. The worst paths read a
# sign-off run's parasitics and report (SIGNOFF_DIR).
RECORDS ?= $(BUILD)/records
SIGNOFF_DIR ?= $(AFB_HOME)/build/signoff/afb
SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_DEF ?= $(RESULTS)/6_final.def
LAYOUT_PNG ?= $(AFB_HOME)/runs/afb_layout.png
DENSITY_PNG ?= $(AFB_HOME)/runs/afb_density.png
# the run named in the pictures' caption, for example LAYOUT_RUN="fifth run"
LAYOUT_RUN ?=

.PHONY: area-breakdown layout-picture clock-image clock-report worst-paths

area-breakdown:
	mkdir -p $(RECORDS)
	cd $(RECORDS) && AFB_ODB=$(FINAL_ODB) AFB_SYNTH=$(SYNTH_NETLIST) \
	  openroad -no_init -no_splash -threads 1 -exit $(AFB_HOME)/scripts/area_breakdown.tcl > area_breakdown.log 2>&1 \
	  || { tail -20 area_breakdown.log; exit 1; }
	grep -v '^\[INFO' $(RECORDS)/area_breakdown.log

LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)

layout-picture:
	klayout -zz -r $(AFB_HOME)/flow/afb/layout_image.py -rd source=$(FINAL_DEF) -rd lef="$(LAYOUT_LEFS)" \
	  -rd png=$(LAYOUT_PNG) -rd density=$(DENSITY_PNG) -rd run="$(LAYOUT_RUN)"

CLOCK_ODB ?= $(FINAL_ODB)
CLOCK_PNG ?= $(AFB_HOME)/runs/afb_clock_tree.png
# the run named in the clock tree picture's caption
CLOCK_RUN ?=

clock-image:
	mkdir -p $(RECORDS)
	cd $(RECORDS) && AFB_ODB=$(CLOCK_ODB) AFB_DUMP=$(RECORDS)/clock_tree.txt \
	  openroad -no_init -no_splash -threads 1 -exit $(AFB_HOME)/scripts/clock_tree_dump.tcl > clock_tree_dump.log 2>&1 \
	  || { tail -20 clock_tree_dump.log; exit 1; }
	grep -v '^\[INFO' $(RECORDS)/clock_tree_dump.log
	klayout -zz -r $(AFB_HOME)/flow/afb/clock_tree_image.py -rd dump=$(RECORDS)/clock_tree.txt \
	  -rd png=$(CLOCK_PNG) -rd run="$(CLOCK_RUN)"

# setup at the slow corner in func, hold at the fast corner in both modes: corner:mode:extraction
WORST_PATHS = slow:func:slow_1p08V_125C fast:func:fast_1p32V_m40C fast:shift:fast_1p32V_m40C

worst-paths:
	mkdir -p $(RECORDS)
	cd $(RECORDS) && pids=; \
	for item in $(WORST_PATHS); do \
	  set -- $$(echo $$item | tr : ' '); \
	  AFB_HOME=$(AFB_HOME) AFB_ODB=$(FINAL_ODB) AFB_CORNER=$$1 AFB_MODE=$$2 \
	    AFB_SPEF=$(SIGNOFF_DIR)/parasitics/$$3.spef AFB_REPORT=$(SIGNOFF_DIR)/report.json \
	    timeout 1800 openroad -no_init -no_splash -threads 1 -exit $(AFB_HOME)/scripts/worst_paths.tcl \
	    > worst_paths_$$1_$$2.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for item in $(WORST_PATHS); do \
	  set -- $$(echo $$item | tr : ' '); \
	  grep -v '^\[INFO\|^\[WARNING STA-1010' worst_paths_$$1_$$2.log; \
	  echo; \
	done; \
	exit $$failed

# the clock tree's latency, skew, fanout and power breakdown at every corner, on the routed
# database with a sign-off run's parasitics and workload activity (CLOCK_SIGNOFF, A's by default);
# CLOCK_LIBERTY=platform reads the standard cells' Liberty that sign-off reads
CLOCK_SIGNOFF ?= $(AFB_HOME)/build/signoff/afb
CLOCK_REPORT_ODB ?= $(CLOCK_SIGNOFF)/layout/final.odb
CLOCK_LIBERTY ?= kit
clock-report:
	AFB_CHECK_DIR=$(RECORDS)/clock_tree_$(notdir $(CLOCK_SIGNOFF))$(if $(filter platform,$(CLOCK_LIBERTY)),_platform,) \
	  AFB_LIBERTY=$(CLOCK_LIBERTY) \
	  AFB_STEPPING=$(if $(filter afb_b,$(notdir $(CLOCK_SIGNOFF))),b,) \
	  $(AFB_HOME)/scripts/clock_tree_report.sh $(CLOCK_REPORT_ODB) \
	  $(CLOCK_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(CLOCK_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  $(CLOCK_SIGNOFF)/parasitics/fast_1p32V_m40C.spef $(CLOCK_SIGNOFF)/activity/activity.tcl

# extracted against estimated slew (scripts/slew_extracted.tcl) and routed against half-perimeter
# length (scripts/net_detour.py), on the final database with a sign-off run's slow-corner
# extraction (SIGNOFF_DIR)
.PHONY: slew-extracted
slew-extracted:
	mkdir -p $(RECORDS)
	cd $(RECORDS) && AFB_HOME=$(AFB_HOME) AFB_ODB=$(FINAL_ODB) AFB_OUT=$(RECORDS)/slew_extracted \
	  AFB_SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	  AFB_STEPPING=$(if $(filter afb_b,$(notdir $(SIGNOFF_DIR))),b,a) \
	  timeout 3600 openroad -no_init -no_splash -threads 1 -exit $(AFB_HOME)/scripts/slew_extracted.tcl \
	  > slew_extracted.log 2>&1 || { tail -20 slew_extracted.log; exit 1; }
	grep -v '^\[INFO\|^\[WARNING' $(RECORDS)/slew_extracted.log
	python3 $(AFB_HOME)/scripts/net_detour.py $(FINAL_DEF) $(RECORDS)/slew_extracted/nets.tsv

# the kit's antenna deck made stricter at run time (scripts/antenna_strict.sh): a diode counts for
# a gate only from the metal step that joins it; on ANT_GDS (A's GDS by default), 4 threads; fails
# on a net above ANT_BOUND (220; none to list the marks only)
ANT_GDS ?= $(RESULTS)/6_final.gds
ANT_BOUND ?= 220
.PHONY: antenna-strict
antenna-strict:
	$(AFB_HOME)/scripts/antenna_strict.sh $(ANT_GDS) $(RECORDS)/antenna_strict_$(notdir $(patsubst %/,%,$(dir $(ANT_GDS)))) 4 $(ANT_BOUND)

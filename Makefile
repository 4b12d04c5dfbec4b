export AFB_HOME := $(abspath .)
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export NUM_CORES ?= 8

BUILD := $(AFB_HOME)/build/flow
export AFB_VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join("$(AFB_HOME)/" + f for f in json.load(open("design.json"))["files"]))' 2>/dev/null)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(AFB_HOME)/flow/afb/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)
RESULTS := $(BUILD)/results/ihp-sg13g2/afb/base
PLACED := $(RESULTS)/3_3_place_gp.odb

.PHONY: ci synth floorplan global-place place cts route final gds ci-flow flow-checks check-cases early views clean-flow

ci:
	signoff run signoff/afb.toml --only lock,design,bench
	$(MAKE) --no-print-directory ci-flow

synth floorplan place cts route:
	@test -n "$(AFB_VERILOG_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(ORFS) $@

final gds:
	$(ORFS) finish

global-place:
	@test -n "$(AFB_VERILOG_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(ORFS) $(PLACED)

ci-flow: global-place
	$(MAKE) --no-print-directory flow-checks check-cases early

flow-checks:
	cd $(BUILD) && AFB_ODB=$(PLACED) AFB_SDC=$(AFB_HOME)/flow/afb/afb.sdc \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(AFB_HOME)/scripts/check_placed.tcl \
	  > $(BUILD)/check_placed.log 2>&1 || { grep -v '^\[INFO' $(BUILD)/check_placed.log | tail -20; exit 1; }
	cd $(BUILD) && AFB_ODB=$(PLACED) AFB_SYNTH_STAT=$(BUILD)/reports/ihp-sg13g2/afb/base/synth_stat.txt \
	  openroad -no_init -no_splash -exit $(AFB_HOME)/scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan.log 2>&1 || { grep -v '^\[INFO' $(BUILD)/check_floorplan.log | tail -20; exit 1; }
	@grep -h 'CHECK\|^core\|^chain\|^checked\|synchronizer' $(BUILD)/check_placed.log $(BUILD)/check_floorplan.log

# each check must still fail on its bad input
check-cases:
	mkdir -p $(BUILD)/cases
	cd $(BUILD) && AFB_ODB=$(PLACED) AFB_CASE_ODB=$(BUILD)/cases/mirrored.odb \
	  openroad -no_init -no_splash -exit $(AFB_HOME)/tests/cases/mirrored_frame_buffer.tcl > $(BUILD)/cases/mirrored.log 2>&1
	cd $(BUILD) && ! AFB_ODB=$(BUILD)/cases/mirrored.odb AFB_SYNTH_STAT=$(BUILD)/reports/ihp-sg13g2/afb/base/synth_stat.txt \
	  openroad -no_init -no_splash -exit $(AFB_HOME)/scripts/check_floorplan.tcl > $(BUILD)/cases/check_floorplan.log 2>&1
	grep 'FAIL: .*u_fb_madi0.* is MX, not R0' $(BUILD)/cases/check_floorplan.log
	cd $(BUILD) && AFB_ODB=$(PLACED) AFB_CASE_ODB=$(BUILD)/cases/split.odb \
	  openroad -no_init -no_splash -exit $(AFB_HOME)/tests/cases/split_synchronizer.tcl > $(BUILD)/cases/split.log 2>&1
	cd $(BUILD) && ! AFB_ODB=$(BUILD)/cases/split.odb AFB_SYNTH_STAT=$(BUILD)/reports/ihp-sg13g2/afb/base/synth_stat.txt \
	  openroad -no_init -no_splash -exit $(AFB_HOME)/scripts/check_floorplan.tcl > $(BUILD)/cases/check_split.log 2>&1
	grep 'FAIL: chain 7 goes on from the first synchronizer stage .*u_ack_sync' $(BUILD)/cases/check_split.log
	cd $(BUILD) && ! AFB_ODB=$(PLACED) AFB_SDC=$(AFB_HOME)/tests/cases/unmatched_port.sdc \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(AFB_HOME)/scripts/check_placed.tcl > $(BUILD)/cases/check_placed.log 2>&1
	grep 'FAIL: constraints: .*get_ports aes_lines\* matches nothing' $(BUILD)/cases/check_placed.log

early:
	signoff run signoff/afb.toml --early $(PLACED)

views:
	$(ORFS) generate_abstract

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports

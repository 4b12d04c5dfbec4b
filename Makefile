export AFB_HOME := $(abspath .)
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
# pinned: the placer and the routers give other results at another thread count
override NUM_CORES := 8
export NUM_CORES

BUILD := $(AFB_HOME)/build/flow
export AFB_VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join("$(AFB_HOME)/" + f for f in json.load(open("design.json"))["files"]))' 2>/dev/null)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(AFB_HOME)/flow/afb/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
  RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RESULTS := $(BUILD)/results/ihp-sg13g2/afb/base
PLACED := $(RESULTS)/3_3_place_gp.odb

.PHONY: ci synth floorplan global-place place cts route final gds ci-flow flow-checks check-cases early clean-flow \
  signoff signoff-b eco-antennas eco-antennas-alone power-sources lane-standalone own-cases rc-fit b-eco b-changes ir-half madi-unit \
  madi-placement spare-cells

ci:
	scripts/ci.sh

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
	@grep -h 'CHECK\|^core\|^chain\|^checked\|synchronizer\|^MADI' $(BUILD)/check_placed.log $(BUILD)/check_floorplan.log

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
	cd $(BUILD) && AFB_ODB=$(PLACED) AFB_CASE_ODB=$(BUILD)/cases/madi_west.odb \
	  openroad -no_init -no_splash -exit $(AFB_HOME)/tests/cases/madi_west_strip.tcl > $(BUILD)/cases/madi_west.log 2>&1
	cd $(BUILD) && ! AFB_ODB=$(BUILD)/cases/madi_west.odb AFB_SYNTH_STAT=$(BUILD)/reports/ihp-sg13g2/afb/base/synth_stat.txt \
	  openroad -no_init -no_splash -exit $(AFB_HOME)/scripts/check_floorplan.tcl > $(BUILD)/cases/check_madi_west.log 2>&1
	grep 'FAIL: MADI decoder: .* flip-flops east of the context SRAMs, under 90%' $(BUILD)/cases/check_madi_west.log
	cd $(BUILD) && ! AFB_ODB=$(PLACED) AFB_SDC=$(AFB_HOME)/tests/cases/unmatched_port.sdc \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(AFB_HOME)/scripts/check_placed.tcl > $(BUILD)/cases/check_placed.log 2>&1
	grep 'FAIL: constraints: .*get_ports aes_lines\* matches nothing' $(BUILD)/cases/check_placed.log

early:
	signoff run signoff/afb.toml --early $(PLACED)

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports

# runs/spare_cells.txt: the spare-cell groups of flow/afb/spares.tcl, their places and state, from
# a database of the build (SPARE_ODB, by default the final one; the detailed placement's serves
# before routing), with the rows' farthest point from a group (fails beyond SPARE_REACH um)
SPARE_ODB ?= $(RESULTS)/6_final.odb
SPARE_REACH ?= 160
spare-cells:
	cd $(BUILD) && AFB_ODB=$(abspath $(SPARE_ODB)) AFB_LIST=$(AFB_HOME)/runs/spare_cells.txt AFB_SPARE_REACH=$(SPARE_REACH) \
	  openroad -no_init -no_splash -exit $(AFB_HOME)/scripts/spare_cells.tcl > $(BUILD)/spare_cells.log 2>&1 \
	  || { grep -v '^\[INFO' $(BUILD)/spare_cells.log | tail -20; exit 1; }
	@grep -v '^\[INFO' $(BUILD)/spare_cells.log

# feed points of the [power] table in signoff/afb.toml, from the grid of the built floorplan
power-sources:
	cd $(BUILD) && AFB_ODB=$(RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit $(AFB_HOME)/flow/afb/power_sources.tcl

# The release build: A from a clean build to GDS, then A's sign-off run (at the release bars) beside
# A's views and own checks and the B half (signoff-b): the B ECO on A's routed database, B's views,
# B's sign-off run and own checks. Every check runs even when an earlier one fails, and the target fails if any of them
# did. The sign-off runs are release runs, which compare their figures with runs/signoff.csv; the
# command writes that record only in a run that is not a release, so SIGNOFF_ARGS=--record makes
# the same build a recording one instead (the two runs end far apart, so their records never
# write the file together).
SIGNOFF_LOGS := $(AFB_HOME)/build/checks
CHECKS_B := $(AFB_HOME)/build/checks/b
# STEPPINGS=a builds and signs off A alone
STEPPINGS ?= a b
SIGNOFF_ARGS ?= --release
signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory gds
	mkdir -p $(SIGNOFF_LOGS)
	failed=0; \
	signoff run signoff/afb.toml $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_afb.log 2>&1 & a=$$!; \
	scripts/antenna_strict.sh $(RESULTS)/6_final.gds $(SIGNOFF_LOGS)/antenna_strict 4 > $(SIGNOFF_LOGS)/antenna_strict.log 2>&1 & s=$$!; \
	$(MAKE) --no-print-directory eco-antennas ECO_REPORTS=$(BUILD)/reports/ihp-sg13g2/afb/base || failed=1; \
	$(MAKE) --no-print-directory views VIEW_VARIANT=base || failed=1; \
	scripts/four_state.sh || failed=1; \
	scripts/scan_shift.sh $(RESULTS)/6_final.odb || failed=1; \
	scripts/layout_figures.sh $(RESULTS)/6_final.odb $(RESULTS)/5_2_eco_slow.spef $(RESULTS)/5_2_eco_fast.spef || failed=1; \
	$(PYTHON_EXE) scripts/topmetal2.py $(RESULTS)/6_final.gds || failed=1; \
	if [ -n "$(filter b,$(STEPPINGS))" ]; then \
	  $(MAKE) --no-print-directory signoff-b || failed=1; \
	fi; \
	wait $$s || failed=1; \
	tail -2 $(SIGNOFF_LOGS)/antenna_strict.log; \
	wait $$a || failed=1; \
	tail -3 $(SIGNOFF_LOGS)/signoff_afb.log; grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff_afb.log || failed=1; \
	exit $$failed

# the B half of the release build, on A's routed database as it stands: the B ECO and its change
# count, B's views, then B's sign-off run beside B's own checks and the frozen compare
signoff-b:
	mkdir -p $(SIGNOFF_LOGS)
	failed=0; \
	$(MAKE) --no-print-directory b-eco || failed=1; \
	$(MAKE) --no-print-directory views VIEW_VARIANT=b || failed=1; \
	signoff run signoff/afb_b.toml $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_afb_b.log 2>&1 & b=$$!; \
	scripts/antenna_strict.sh $(B_RESULTS)/6_final.gds $(CHECKS_B)/antenna_strict 4 > $(SIGNOFF_LOGS)/antenna_strict_b.log 2>&1 & s=$$!; \
	AFB_CHECK_DIR=$(CHECKS_B)/scan_shift scripts/scan_shift.sh $(B_RESULTS)/6_final.odb || failed=1; \
	AFB_CHECK_DIR=$(CHECKS_B)/layout_figures AFB_STEPPING=b scripts/layout_figures.sh $(B_RESULTS)/6_final.odb \
	  $(B_RESULTS)/5_2_eco_slow.spef $(B_RESULTS)/5_2_eco_fast.spef || failed=1; \
	$(PYTHON_EXE) scripts/topmetal2.py $(B_RESULTS)/6_final.gds || failed=1; \
	AFB_START=$(RESULTS)/6_final.odb AFB_ECO=$(B_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/compare_frozen.tcl || failed=1; \
	wait $$s || failed=1; \
	tail -2 $(SIGNOFF_LOGS)/antenna_strict_b.log; \
	wait $$b || failed=1; \
	tail -3 $(SIGNOFF_LOGS)/signoff_afb_b.log; grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff_afb_b.log || failed=1; \
	exit $$failed

# B stepping: the hold and transition ECO on A's routed database, as the flow variant b, then
# the count of changed cells against the allowance (fails when over)
B_RESULTS := $(BUILD)/results/ihp-sg13g2/afb/b
b-eco:
	rm -rf $(B_RESULTS) $(BUILD)/logs/ihp-sg13g2/afb/b $(BUILD)/reports/ihp-sg13g2/afb/b $(BUILD)/objects/ihp-sg13g2/afb/b
	mkdir -p $(B_RESULTS)
	cp $(RESULTS)/6_final.odb $(B_RESULTS)/5_2_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(B_RESULTS)/5_1_grt.sdc
	$(ORFS) FLOW_VARIANT=b PRE_FILLCELL_TCL=$(AFB_HOME)/flow/afb/eco_b.tcl do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) FLOW_VARIANT=b do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory b-changes
	$(MAKE) --no-print-directory eco-antennas ECO_REPORTS=$(BUILD)/reports/ihp-sg13g2/afb/b

# The ECOs' antenna loop alone on a routed database ANT_ODB and its SDC ANT_SDC, as the flow variant
# ant (tests/cases/eco_antennas_alone.tcl): ANT_PASSES passes, new diodes beside their gates from
# pass ANT_FIRST_BESIDE on; then the count check below
ANT_PASSES ?= 6
ANT_FIRST_BESIDE ?= 2
ANT_RESULTS := $(BUILD)/results/ihp-sg13g2/afb/ant
eco-antennas-alone:
	rm -rf $(ANT_RESULTS) $(BUILD)/logs/ihp-sg13g2/afb/ant $(BUILD)/reports/ihp-sg13g2/afb/ant
	mkdir -p $(ANT_RESULTS)
	cp $(ANT_ODB) $(ANT_RESULTS)/5_2_route.odb
	cp $(ANT_SDC) $(ANT_RESULTS)/5_1_grt.sdc
	AFB_TEST_PASSES=$(ANT_PASSES) AFB_TEST_FIRST_BESIDE=$(ANT_FIRST_BESIDE) \
	  $(ORFS) FLOW_VARIANT=ant PRE_FILLCELL_TCL=$(AFB_HOME)/tests/cases/eco_antennas_alone.tcl do-5_3_fillcell
	$(MAKE) --no-print-directory eco-antennas ECO_REPORTS=$(BUILD)/reports/ihp-sg13g2/afb/ant

# the ECO's final check_antennas count (flow/afb/eco_common.tcl, afb_eco_antenna_record) must be 0
eco-antennas:
	@cat $(ECO_REPORTS)/5_eco_antenna.txt
	@grep -qx 'antenna nets left: 0' $(ECO_REPORTS)/5_eco_antenna.txt || \
	  { echo "FAIL: the ECO left antenna violations ($(ECO_REPORTS)/5_eco_antenna.rpt)"; exit 1; }

b-changes:
	cd $(BUILD) && AFB_START=$(RESULTS)/6_final.odb AFB_ECO=$(B_RESULTS)/6_final.odb AFB_ALLOWANCE_PCT=3 \
	  AFB_REPORT=$(BUILD)/reports/ihp-sg13g2/afb/b/eco_changes.txt \
	  openroad -no_init -no_splash -exit $(AFB_HOME)/scripts/eco_changes.tcl

# the static drop with the chip's TopMetal2 straps twice as far apart (each rail fed every 300 um
# instead of 150), to show how the block's drop follows the feed assumption
IR_HALF := $(AFB_HOME)/build/ir_half
ir-half:
	rm -rf $(IR_HALF)
	mkdir -p $(IR_HALF)
	cd $(BUILD) && AFB_ODB=$(RESULTS)/6_final.odb AFB_STRAP_SPACING=150 \
	  openroad -no_init -no_splash -exit $(AFB_HOME)/flow/afb/power_sources.tcl > $(IR_HALF)/sources.log
	{ sed -n '/^\[power\]/,/^workload/p' signoff/afb_power.toml; \
	  echo "# each rail fed every 300 um along each TopMetal1 strap (AFB_STRAP_SPACING=150)"; \
	  grep '^sources\.\|^  \[\|^\]' $(IR_HALF)/sources.log; } > $(IR_HALF)/power.toml
	sed 's|signoff/afb_power.toml|build/ir_half/power.toml|' signoff/afb.toml > $(IR_HALF)/afb_ir_half.toml
	signoff run build/ir_half/afb_ir_half.toml --only power,ir --out $(IR_HALF)/run

# flow/afb/rc.tcl from a routed build and its sign-off extraction at the slow corner
# (RC_SPEF, by default the last whole sign-off run's)
RC_SPEF ?= $(AFB_HOME)/build/signoff/afb/parasitics/slow_1p08V_125C.spef
RC_RUN ?= first full pass, build afb_pass1
rc-fit:
	python3 scripts/rc_fit.py $(RESULTS)/6_final.def $(RC_SPEF) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --platform-rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  --signal-detour 1.10 --clock-detour 1.08 --corner slow=1.12 --corner fast=0.88 \
	  --run "$(RC_RUN)" --output flow/afb/rc.tcl

# the recovery lane synthesized and timed alone at the slow corner
lane-standalone:
	yosys -c flow/lane_standalone/synth.tcl
	sta -no_init -exit flow/lane_standalone/time.tcl

# the MADI unit bench in Icarus: a forced queue overflow passes, and a bad expectation (+depth=9)
# must fail
MADI_UNIT := $(AFB_HOME)/build/checks/madi_unit
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
madi-unit:
	mkdir -p $(MADI_UNIT)
	{ echo '`timescale 1ns/10ps'; awk '/^module sg13g2_slgcp_1 /,/^endmodule/' $(KIT_CELLS)/sg13g2_stdcell.v; } > $(MADI_UNIT)/slgcp.v
	iverilog -g2012 -s afb_madi_tb -o $(MADI_UNIT)/sim tb/afb_symbol_pkg.sv tb/afb_madi_tb.sv \
	  rtl/afb_madi.v rtl/afb_clock_gate.v $(MADI_UNIT)/slgcp.v $(KIT_CELLS)/sg13g2_udp.v
	for seed in 1 2; do vvp -n $(MADI_UNIT)/sim +seed=$$seed > $(MADI_UNIT)/seed$$seed.log; \
	  tail -2 $(MADI_UNIT)/seed$$seed.log; grep -q '^BENCH PASS' $(MADI_UNIT)/seed$$seed.log || exit 1; done
	vvp -n $(MADI_UNIT)/sim +seed=1 +depth=9 > $(MADI_UNIT)/bad.log; grep '^BENCH FAIL' $(MADI_UNIT)/bad.log

# where the MADI decoder sits and what it connects to (doc/plan.rst, Floorplan): on a placed or
# routed database MADI_ODB, and the routed lengths from its DEF MADI_DEF when that is given
MADI_ODB ?= $(PLACED)
MADI_DEF ?=
MADI_OUT := $(AFB_HOME)/build/checks/madi_placement
madi-placement:
	mkdir -p $(MADI_OUT)
	cd $(MADI_OUT) && AFB_ODB=$(MADI_ODB) AFB_NETS=$(MADI_OUT)/nets.txt \
	  openroad -no_init -no_splash -exit $(AFB_HOME)/scripts/madi_placement.tcl > $(MADI_OUT)/figures.log 2>&1 \
	  || { tail -20 $(MADI_OUT)/figures.log; exit 1; }
	grep -v '^\[INFO' $(MADI_OUT)/figures.log
	$(if $(MADI_DEF),python3 scripts/net_length.py $(MADI_DEF) $(MADI_OUT)/nets.txt)

# each of the project's own checks fails on its bad input
CHECKS := $(AFB_HOME)/build/checks
own-cases:
	rm -rf $(CHECKS)/four_state_case $(CHECKS)/scan_case
	mkdir -p $(CHECKS)/four_state_case $(CHECKS)/scan_case
	cp -r rtl $(CHECKS)/four_state_case/
	patch -s -d $(CHECKS)/four_state_case -p1 < tests/cases/four_state_link_error_reset.patch
	! AFB_CHECK_DIR=$(CHECKS)/four_state_case/sim scripts/four_state.sh $(CHECKS)/four_state_case
	AFB_CHECK_DIR=$(CHECKS)/scan_shift scripts/scan_shift.sh $(RESULTS)/6_final.odb
	python3 tests/cases/scan_edit.py $(CHECKS)/scan_shift/netlist.v $(CHECKS)/scan_case/enable.v enable
	! AFB_CHECK_DIR=$(CHECKS)/scan_case/enable scripts/scan_shift.sh $(CHECKS)/scan_case/enable.v
	python3 tests/cases/scan_edit.py $(CHECKS)/scan_shift/netlist.v $(CHECKS)/scan_case/break.v break
	! AFB_CHECK_DIR=$(CHECKS)/scan_case/break scripts/scan_shift.sh $(CHECKS)/scan_case/break.v
	mkdir -p $(CHECKS)/layout_case
	AFB_ODB=$(RESULTS)/6_final.odb AFB_CASE_ODB=$(CHECKS)/layout_case/faults.odb \
	  openroad -no_init -no_splash -exit tests/cases/layout_faults.tcl
	! AFB_CHECK_DIR=$(CHECKS)/layout_case/figures scripts/layout_figures.sh $(CHECKS)/layout_case/faults.odb
	mkdir -p $(CHECKS)/frozen_case
	AFB_ODB=$(B_RESULTS)/6_final.odb AFB_CASE_ODB=$(CHECKS)/frozen_case/faults.odb \
	  openroad -no_init -no_splash -exit tests/cases/frozen_faults.tcl
	! AFB_START=$(RESULTS)/6_final.odb AFB_ECO=$(CHECKS)/frozen_case/faults.odb \
	  openroad -no_init -no_splash -exit scripts/compare_frozen.tcl > $(CHECKS)/frozen_case/compare.log
	grep 'FAIL: macro .* was' $(CHECKS)/frozen_case/compare.log
	grep 'FAIL: supply shape gone' $(CHECKS)/frozen_case/compare.log
	! AFB_START=$(RESULTS)/6_final.odb AFB_ECO=$(B_RESULTS)/6_final.odb AFB_ALLOWANCE_PCT=0.1 \
	  AFB_REPORT=$(CHECKS)/frozen_case/changes.txt openroad -no_init -no_splash -exit scripts/eco_changes.tcl
	mkdir -p $(CHECKS)/antenna_case
	echo 'antenna nets left: 1' > $(CHECKS)/antenna_case/5_eco_antenna.txt
	! $(MAKE) --no-print-directory eco-antennas ECO_REPORTS=$(CHECKS)/antenna_case
	mkdir -p $(CHECKS)/eco_case
	AFB_ODB=$(B_RESULTS)/5_2_eco.odb AFB_SPEF_SLOW=$(B_RESULTS)/5_2_eco_slow.spef AFB_SPEF_FAST=$(B_RESULTS)/5_2_eco_fast.spef \
	  AFB_STEPPING=b openroad -no_init -no_splash -exit tests/cases/eco_unclean.tcl > $(CHECKS)/eco_case/clean.log 2>&1
	! AFB_ODB=$(B_RESULTS)/5_2_eco.odb AFB_SPEF_SLOW=$(B_RESULTS)/5_2_eco_slow.spef AFB_SPEF_FAST=$(B_RESULTS)/5_2_eco_fast.spef \
	  AFB_STEPPING=b AFB_CASE_BREAK=1 openroad -no_init -no_splash -exit tests/cases/eco_unclean.tcl > $(CHECKS)/eco_case/broken.log 2>&1
	grep 'the ECO ends with violations in its own view' $(CHECKS)/eco_case/broken.log
	mkdir -p $(CHECKS)/clock_case
	AFB_ODB=$(RESULTS)/6_final.odb AFB_CASE_ODB=$(CHECKS)/clock_case/late.odb \
	  openroad -no_init -no_splash -exit tests/cases/late_clock_leaf.tcl
	! AFB_CHECK_DIR=$(CHECKS)/clock_case/report scripts/clock_tree_report.sh $(CHECKS)/clock_case/late.odb
	grep 'FAIL: core_clk flip-flop skew' $(CHECKS)/clock_case/report/slow.log
	mkdir -p $(CHECKS)/topmetal2
	$(PYTHON_EXE) tests/cases/topmetal2_straps.py $(CHECKS)/topmetal2/straps.gds
	! $(PYTHON_EXE) scripts/topmetal2.py $(CHECKS)/topmetal2/straps.gds
	mkdir -p $(CHECKS)/antenna_strict_case
	$(PYTHON_EXE) tests/cases/antenna_strict_gate.py $(CHECKS)/antenna_strict_case/gate.gds
	! AFB_TOP=antenna_strict_gate scripts/antenna_strict.sh $(CHECKS)/antenna_strict_case/gate.gds \
	  $(CHECKS)/antenna_strict_case 1 > $(CHECKS)/antenna_strict_case/check.log 2>&1
	grep 'FAIL: antenna strict: 1 nets above the bound of 220' $(CHECKS)/antenna_strict_case/check.log

include $(AFB_HOME)/flow/views.mk
include $(AFB_HOME)/flow/records.mk

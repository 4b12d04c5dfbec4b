# hand-off views: VIEW_VARIANT=base for the A stepping, b for the B ECO
VIEW_VARIANT ?= base
VIEW_RESULTS ?= $(BUILD)/results/ihp-sg13g2/afb/$(VIEW_VARIANT)
VIEW_DIR ?= $(AFB_HOME)/build/views/$(VIEW_VARIANT)
VIEW_CASES ?= $(AFB_HOME)/build/views/cases
VIEW_JOBS ?= 4
VIEW_STEPPING = $(if $(filter base,$(VIEW_VARIANT)),a,$(VIEW_VARIANT))
VIEW_CONSTRAINTS = $(if $(filter base,$(VIEW_VARIANT)),afb,afb_$(VIEW_VARIANT))
VIEW_ODB = $(VIEW_RESULTS)/6_final.odb
VIEW_PIN_ORDER = $(AFB_HOME)/runs/pin_order_$(VIEW_STEPPING).txt
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift

# the interconnect corners of the route ECO's extraction (AFB_CAP_SCALE in flow/afb/config.mk)
VIEW_CAP_SCALE = $(shell sed -n 's/^export AFB_CAP_SCALE *= *//p' $(AFB_HOME)/flow/afb/config.mk) typical=1
VIEW_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

VIEW_OPENROAD = timeout 1800 openroad -no_init -no_splash -threads 1 -exit
VIEW_ENV = AFB_HOME=$(AFB_HOME) AFB_ODB=$(VIEW_ODB) AFB_VIEW_DIR=$(VIEW_DIR) AFB_CONSTRAINTS=$(VIEW_CONSTRAINTS) \
  AFB_VIEW_SOURCE="6_final.odb of FLOW_VARIANT $(VIEW_VARIANT)"
VIEW_FILES = $(addprefix $(VIEW_DIR)/,afb.gds afb.lef afb.v afb_pg.v pin_order.txt clock_latency.txt \
  $(foreach corner,$(VIEW_CORNERS),afb_$(corner).lib afb_$(corner).spef \
  $(foreach mode,$(VIEW_MODES),afb_$(mode)_$(corner).sdc)))

.PHONY: views views-files views-cases views-pin-order

# every view afresh, then the read-back check, which also holds the pin order to the committed one
views:
	@test -f $(VIEW_ODB) || { echo "no database $(VIEW_ODB)"; exit 1; }
	@test -f $(AFB_HOME)/constraints/$(VIEW_CONSTRAINTS)_func.sdc || { echo "no constraints/$(VIEW_CONSTRAINTS)_func.sdc"; exit 1; }
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/logs
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(VIEW_JOBS) views-files
	$(AFB_HOME)/scripts/check_views.sh $(VIEW_DIR) $(VIEW_ODB) $(VIEW_PIN_ORDER)

views-files: $(VIEW_FILES)

$(VIEW_DIR)/afb.gds: $(VIEW_RESULTS)/6_final.gds
	cp $< $@

$(VIEW_DIR)/afb.lef $(VIEW_DIR)/afb.v $(VIEW_DIR)/afb_pg.v &: $(VIEW_ODB)
	$(VIEW_ENV) $(VIEW_OPENROAD) $(AFB_HOME)/scripts/view_layout.tcl > $(VIEW_DIR)/logs/layout.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/logs/layout.log; exit 1; }

$(VIEW_DIR)/pin_order.txt: $(VIEW_ODB)
	$(VIEW_ENV) AFB_PIN_ORDER=$@ $(VIEW_OPENROAD) $(AFB_HOME)/scripts/pin_order.tcl > $(VIEW_DIR)/logs/pin_order.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/logs/pin_order.log; exit 1; }

# extraction as the route ECO does it, once at nominal capacitance
.INTERMEDIATE: $(VIEW_DIR)/logs/extracted.spef
$(VIEW_DIR)/logs/extracted.spef: $(VIEW_ODB)
	AFB_EXTRACT_ODB=$< AFB_EXTRACT_SPEF=$@ AFB_RCX_RULES=$(VIEW_RCX_RULES) \
	  $(VIEW_OPENROAD) $(AFB_HOME)/flow/afb/extract.tcl > $(VIEW_DIR)/logs/extract.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/logs/extract.log; exit 1; }

# each corner's capacitance scale goes into C_UNIT, as sign-off writes its corners
$(VIEW_DIR)/afb_%.spef: $(VIEW_DIR)/logs/extracted.spef
	@scale='$(patsubst $*=%,%,$(filter $*=%,$(VIEW_CAP_SCALE)))'; \
	test -n "$$scale" || { echo "no capacitance scale for the $* corner"; exit 1; }; \
	grep -q '^\*C_UNIT 1 PF$$' $< || { echo "$<: no C_UNIT of 1 PF"; exit 1; }; \
	echo "afb_$*.spef: C_UNIT $$scale PF"; \
	sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $< > $@

# Each corner's constraints and Liberty view come from a session with that corner alone loaded.
# With slow and fast loaded together, the fast view of rtr_rsp_valid got 2.244 ns of clock to
# output, the slow corner's figure, for 1.034 ns.
$(VIEW_DIR)/afb_func_%.sdc: $(VIEW_DIR)/afb_%.spef
	$(VIEW_ENV) AFB_SPEF=$< AFB_CORNER=$* AFB_MODE=func \
	  $(VIEW_OPENROAD) $(AFB_HOME)/scripts/view_timing.tcl > $(VIEW_DIR)/logs/func_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/logs/func_$*.log; exit 1; }

$(VIEW_DIR)/afb_shift_%.sdc: $(VIEW_DIR)/afb_%.spef
	$(VIEW_ENV) AFB_SPEF=$< AFB_CORNER=$* AFB_MODE=shift \
	  $(VIEW_OPENROAD) $(AFB_HOME)/scripts/view_timing.tcl > $(VIEW_DIR)/logs/shift_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/logs/shift_$*.log; exit 1; }

# The model gives the pins, supplies and clock tree paths. Its arcs were up to 316 ps faster than
# the netlist with the SPEF (slow corner, clock slew 1.2 ns): they are taken from the netlist with
# the corner's SPEF instead, over the chip's loads and slews (scripts/view_characterize.tcl).
$(VIEW_DIR)/afb_%.lib: $(VIEW_DIR)/afb_func_%.sdc $(VIEW_DIR)/afb_%.spef $(VIEW_DIR)/afb.v
	$(VIEW_ENV) AFB_SPEF=$(VIEW_DIR)/afb_$*.spef AFB_CORNER=$* AFB_MODE=model \
	  $(VIEW_OPENROAD) $(AFB_HOME)/scripts/view_timing.tcl > $(VIEW_DIR)/logs/model_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/logs/model_$*.log; exit 1; }
	AFB_HOME=$(AFB_HOME) AFB_VIEW_DIR=$(VIEW_DIR) AFB_CORNER=$* AFB_RAW_LIB=$(VIEW_DIR)/logs/timing_model_$*.lib \
	  timeout 1800 sta -no_init -no_splash -exit $(AFB_HOME)/scripts/view_characterize.tcl > $(VIEW_DIR)/logs/characterize_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/logs/characterize_$*.log; exit 1; }
	@grep '^wrote ' $(VIEW_DIR)/logs/characterize_$*.log

$(VIEW_DIR)/clock_latency.txt: $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/afb_$(mode)_$(corner).sdc))
	@{ echo "# clock arrival at the registers (ns) of 6_final.odb of FLOW_VARIANT $(VIEW_VARIANT), written by scripts/view_timing.tcl:"; \
	   echo "# mode corner clock, mean, reference register early and late, flops (count, earliest, latest), SRAM clock pins alike"; \
	   cat $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/logs/latency_$(mode)_$(corner).txt)); } > $@
	@cat $@

# The committed pin order, written afresh from the database (for a stepping whose pins moved, or
# the first time for B).
views-pin-order:
	$(VIEW_ENV) AFB_PIN_ORDER=$(VIEW_PIN_ORDER) \
	  $(VIEW_OPENROAD) $(AFB_HOME)/scripts/pin_order.tcl

# the read-back check must fail on a Liberty view that lacks a pin, on one whose clock to output
# and setup were made 50 ps faster than the netlist with its SPEF, on an abstract that lacks one,
# on constraints that read a tool's file, and on a pin order with two pins swapped
views-cases:
	@test -s $(VIEW_DIR)/afb_slow.lib || { echo "no views in $(VIEW_DIR): run make views first"; exit 1; }
	rm -rf $(VIEW_CASES)
	for case in liberty faster lef sdc pins; do \
	  mkdir -p $(VIEW_CASES)/$$case && ln -s $(VIEW_DIR)/* $(VIEW_CASES)/$$case/ && rm -f $(VIEW_CASES)/$$case/check || exit 1; \
	done
	rm $(VIEW_CASES)/liberty/afb_slow.lib
	sed '/^    pin("ahb_hsel") {$$/,/^    }$$/d' $(VIEW_DIR)/afb_slow.lib > $(VIEW_CASES)/liberty/afb_slow.lib
	! cmp -s $(VIEW_DIR)/afb_slow.lib $(VIEW_CASES)/liberty/afb_slow.lib
	! $(AFB_HOME)/scripts/check_views.sh $(VIEW_CASES)/liberty $(VIEW_ODB) $(VIEW_PIN_ORDER) > $(VIEW_CASES)/liberty.log 2>&1
	grep '^liberty_slow: FAIL: afb_slow.lib lacks ahb_hsel$$' $(VIEW_CASES)/liberty.log
	rm $(VIEW_CASES)/faster/afb_slow.lib
	python3 $(AFB_HOME)/tests/cases/faster_view.py $(VIEW_DIR)/afb_slow.lib $(VIEW_CASES)/faster/afb_slow.lib 50 \
	  clock_to_output:rtr_rsp_valid setup:ahb_hsel
	! $(AFB_HOME)/scripts/check_views.sh $(VIEW_CASES)/faster $(VIEW_ODB) $(VIEW_PIN_ORDER) > $(VIEW_CASES)/faster.log 2>&1
	grep '^liberty_slow: FAIL: afb_slow.lib: rtr_rsp_valid clock to output \(rise\|fall\) [0-9.]* ps faster than the netlist with afb_slow.spef' $(VIEW_CASES)/faster.log
	grep '^liberty_slow: FAIL: afb_slow.lib: ahb_hsel setup \(rise\|fall\) [0-9.]* ps faster than the netlist with afb_slow.spef' $(VIEW_CASES)/faster.log
	! grep '^liberty_\(typical\|fast\): FAIL' $(VIEW_CASES)/faster.log
	rm $(VIEW_CASES)/lef/afb.lef
	sed '/^  PIN rtr_req_valid$$/,/^  END rtr_req_valid$$/d' $(VIEW_DIR)/afb.lef > $(VIEW_CASES)/lef/afb.lef
	! cmp -s $(VIEW_DIR)/afb.lef $(VIEW_CASES)/lef/afb.lef
	! $(AFB_HOME)/scripts/check_views.sh $(VIEW_CASES)/lef $(VIEW_ODB) $(VIEW_PIN_ORDER) > $(VIEW_CASES)/lef.log 2>&1
	grep '^lef: FAIL: afb.lef lacks rtr_req_valid$$' $(VIEW_CASES)/lef.log
	rm $(VIEW_CASES)/sdc/afb_func_fast.sdc
	sed '1i source /opt/signoff/sdc.tcl' $(VIEW_DIR)/afb_func_fast.sdc > $(VIEW_CASES)/sdc/afb_func_fast.sdc
	! $(AFB_HOME)/scripts/check_views.sh $(VIEW_CASES)/sdc $(VIEW_ODB) $(VIEW_PIN_ORDER) > $(VIEW_CASES)/sdc.log 2>&1
	grep '^sdc_func_fast: FAIL: afb_func_fast.sdc reads another file: source /opt/signoff/sdc.tcl$$' $(VIEW_CASES)/sdc.log
	rm $(VIEW_CASES)/pins/pin_order.txt
	sed '/^north ahb_hsel /{h;d};/^north ahb_haddr\[0\] /G' $(VIEW_DIR)/pin_order.txt > $(VIEW_CASES)/pins/pin_order.txt
	! cmp -s $(VIEW_DIR)/pin_order.txt $(VIEW_CASES)/pins/pin_order.txt
	! $(AFB_HOME)/scripts/check_views.sh $(VIEW_CASES)/pins $(VIEW_ODB) $(VIEW_PIN_ORDER) > $(VIEW_CASES)/pins.log 2>&1
	grep '^FAIL: the pin order differs from $(VIEW_PIN_ORDER)$$' $(VIEW_CASES)/pins.log

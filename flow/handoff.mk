# Hand-off views for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift capture
HANDOFF_INPUTS := $(BUILD)/final/$(TOP).odb flow/handoff.tcl flow/settings.tcl $(SDC_FILES) $(BUILD)/kit/views.sha
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)

PYTHON_EXE ?= python3
HANDOFF_COMMIT := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
HANDOFF_READBACK := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/readback/compare_$(corner).txt)

.PHONY: handoff handoff-check handoff-check-bad handoff-readback handoff-readback-bad pin-table

# Run one step of the hand-off script, keep its log and stop on a constraint
# that matches nothing
define handoff_step
	@mkdir -p $(HANDOFF)/logs
	@HANDOFF_STEP=$(1) $(2) HANDOFF_COMMIT=$(HANDOFF_COMMIT) BUILD_DIR=$(BUILD) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/logs/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(3).log; echo "handoff: $(3) failed, see $(HANDOFF)/logs/$(3).log"; exit 1; }
	@$(LOG_EXCERPT) pnr $(HANDOFF)/logs/$(3).log --fail-on $(PNR_REFUSED) > $(HANDOFF)/logs/$(3).messages \
	  || { cat $(HANDOFF)/logs/$(3).messages; echo "handoff: $(3) refused, see $(HANDOFF)/logs/$(3).log"; exit 1; }
	@grep "^handoff:" $(HANDOFF)/logs/$(3).log
endef

# Views for the chip, then their checks. Each corner's Liberty and SPEF come
# from a session of their own, so make -j3 writes them side by side.
handoff: handoff-check handoff-readback
	@ls -l $(HANDOFF_VIEWS) | awk '{printf "%10d  %s\n", $$5, $$NF}'

$(HANDOFF)/$(TOP).gds: $(BUILD)/final/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v &: $(HANDOFF_INPUTS)
	@echo "== handoff abstract and netlists"
	$(call handoff_step,abstract,,abstract)

$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_INPUTS)
	@echo "== handoff $* view"
	$(call handoff_step,corner,HANDOFF_CORNER=$*,$*)

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_INPUTS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
	@echo "== handoff $* constraints"
	$(call handoff_step,mode,HANDOFF_MODE=$*,$*)

# Read the views back: the abstract against every Liberty view, and the
# netlist with the slow and the fast parasitics under each mode's constraints
handoff-check: $(HANDOFF_VIEWS)
	@echo "== handoff checks"
	$(call handoff_step,check_views,,check_views)
	$(call handoff_step,check_mode,HANDOFF_MODE=func HANDOFF_CORNER=ss_100C_1v60,check_func_ss_100C_1v60)
	$(call handoff_step,check_mode,HANDOFF_MODE=func HANDOFF_CORNER=ff_n40C_1v95,check_func_ff_n40C_1v95)
	$(call handoff_step,check_mode,HANDOFF_MODE=shift HANDOFF_CORNER=ss_100C_1v60,check_shift_ss_100C_1v60)
	$(call handoff_step,check_mode,HANDOFF_MODE=shift HANDOFF_CORNER=ff_n40C_1v95,check_shift_ff_n40C_1v95)
	$(call handoff_step,check_mode,HANDOFF_MODE=capture HANDOFF_CORNER=ss_100C_1v60,check_capture_ss_100C_1v60)
	$(call handoff_step,check_mode,HANDOFF_MODE=capture HANDOFF_CORNER=ff_n40C_1v95,check_capture_ff_n40C_1v95)

# Read the views as the chip top does, one corner a session: the abstract
# and the Liberty view as a macro of an empty top that the router reaches,
# its port arcs against the routed block, then the abstract's pins against
# the GDS labels and the netlist's ports
define readback_step
	@READBACK_STEP=$(1) READBACK_CORNER=$(2) BUILD_DIR=$(BUILD) $(PNR_RUN) scripts/handoff_readback.tcl \
	  > $(HANDOFF)/logs/readback_$(1)_$(2).log 2>&1; status=$$?; grep "^readback:" $(HANDOFF)/logs/readback_$(1)_$(2).log; \
	  if [ $$status -ne 0 ]; then echo "readback: $(1) at $(2) failed, see $(HANDOFF)/logs/readback_$(1)_$(2).log"; exit 1; fi
	@$(LOG_EXCERPT) pnr $(HANDOFF)/logs/readback_$(1)_$(2).log --fail-on $(PNR_REFUSED) > $(HANDOFF)/logs/readback_$(1)_$(2).messages \
	  || { cat $(HANDOFF)/logs/readback_$(1)_$(2).messages; echo "readback: $(1) at $(2) refused"; exit 1; }
endef

handoff-readback: $(HANDOFF_READBACK)
	$(PYTHON_EXE) scripts/handoff_pins.py $(HANDOFF)/$(TOP).lef --gds $(HANDOFF)/$(TOP).gds --netlist $(HANDOFF)/$(TOP).v
	python3 scripts/pin_table.py $(HANDOFF)/$(TOP).lef doc/pins.rst --check

$(HANDOFF)/readback/compare_%.txt: $(HANDOFF_VIEWS) scripts/handoff_readback.tcl
	@echo "== handoff read-back at $*"
	@mkdir -p $(HANDOFF)/logs
	$(call readback_step,top,$*)
	$(call readback_step,routed,$*)

# Read back an abstract with one pin moved and one without a pin; each
# must fail
handoff-readback-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF)/work $(HANDOFF)/logs
	@awk '/^  PIN adc_marker$$/ {pin = 1} pin && $$1 == "RECT" {$$3 += 30; $$5 += 30; $$0 = "        " $$0} \
	  {print} /^  END adc_marker$$/ {pin = 0}' $(HANDOFF)/$(TOP).lef > $(HANDOFF)/work/moved.lef
	@sed '/^  PIN map_swap$$/,/^  END map_swap$$/d' $(HANDOFF)/$(TOP).lef > $(HANDOFF)/work/missing.lef
	@for case in moved missing; do \
	  lef=$(HANDOFF)/work/$$case.lef; log=$(HANDOFF)/logs/readback_bad_$$case.log; \
	  if READBACK_STEP=top READBACK_CORNER=ss_100C_1v60 READBACK_LEF=$$lef BUILD_DIR=$(BUILD) \
	      $(PNR_RUN) scripts/handoff_readback.tcl > $$log 2>&1 \
	    && $(PYTHON_EXE) scripts/handoff_pins.py $$lef --gds $(HANDOFF)/$(TOP).gds --netlist $(HANDOFF)/$(TOP).v >> $$log 2>&1; then \
	    grep -h "^readback" $$log; echo "the read-back passed the $$case pin"; exit 1; \
	  else grep -h "FAIL" $$log; echo "the read-back failed the $$case pin, as it must"; fi; \
	done

# Pin table of the integration notes, from the abstract
pin-table: doc/pins.rst
doc/pins.rst: $(HANDOFF)/$(TOP).lef scripts/pin_table.py
	python3 scripts/pin_table.py $< $@

# Check an abstract that lacks one pin of the timing views, which must fail
handoff-check-bad: $(HANDOFF)/$(TOP).lef
	@mkdir -p $(HANDOFF)/work $(HANDOFF)/logs
	@sed '/^  PIN adc_valid$$/,/^  END adc_valid$$/d' $(HANDOFF)/$(TOP).lef > $(HANDOFF)/work/bad.lef
	@if HANDOFF_STEP=check_views HANDOFF_LEF=$(HANDOFF)/work/bad.lef BUILD_DIR=$(BUILD) \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/logs/check_bad.log 2>&1; then \
	  grep "^handoff:" $(HANDOFF)/logs/check_bad.log; echo "the hand-off check passed an abstract without adc_valid"; exit 1; \
	else grep FAIL $(HANDOFF)/logs/check_bad.log; echo "the hand-off check failed an abstract without adc_valid, as it must"; fi

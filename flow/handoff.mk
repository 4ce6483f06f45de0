# Hand-off views for chip integration

# The routed database that the views are built from, and their folder
# beside it
HANDOFF_SOURCE ?= $(BUILD)/final
HANDOFF ?= $(dir $(patsubst %/,%,$(HANDOFF_SOURCE)))handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift capture
HANDOFF_INPUTS := $(HANDOFF_SOURCE)/$(TOP).odb flow/handoff.tcl flow/settings.tcl $(SDC_FILES) $(BUILD)/kit/views.sha
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v \
	$(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)

PYTHON_EXE ?= python3
HANDOFF_COMMIT := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
HANDOFF_READBACK := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/readback/compare_$(mode)_$(corner).txt))
HANDOFF_ENV = HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF) BUILD_DIR=$(BUILD)

.PHONY: handoff handoff-check handoff-check-bad handoff-readback handoff-readback-bad pin-table

# Run one step of the hand-off script in the router, keep its log and stop
# on a constraint that matches nothing
define handoff_step
	@mkdir -p $(HANDOFF)/logs
	@HANDOFF_STEP=$(1) $(2) HANDOFF_COMMIT=$(HANDOFF_COMMIT) $(HANDOFF_ENV) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/logs/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(3).log; echo "handoff: $(3) failed, see $(HANDOFF)/logs/$(3).log"; exit 1; }
	@$(LOG_EXCERPT) pnr $(HANDOFF)/logs/$(3).log --fail-on $(PNR_REFUSED) > $(HANDOFF)/logs/$(3).messages \
	  || { cat $(HANDOFF)/logs/$(3).messages; echo "handoff: $(3) refused, see $(HANDOFF)/logs/$(3).log"; exit 1; }
	@grep "^handoff:" $(HANDOFF)/logs/$(3).log
endef

# Views for the chip, then their checks. Each corner is extracted once, in
# a session of its own, and every later step reads that SPEF. Each Liberty
# view has a session of its own with one corner loaded, so make -j3 writes
# them side by side.
handoff: handoff-check handoff-readback
	@ls -l $(HANDOFF_VIEWS) | awk '{printf "%10d  %s\n", $$5, $$NF}'

$(HANDOFF)/$(TOP).gds: $(HANDOFF_SOURCE)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v &: $(HANDOFF_INPUTS)
	@echo "== handoff abstract and netlists"
	$(call handoff_step,abstract,,abstract)

# Ship the parasitics that the flow extracted from the routed DEF
$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_SOURCE)/$(TOP)_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_INPUTS) $(HANDOFF_SPEFS)
	@echo "== handoff $* constraints"
	$(call handoff_step,mode,HANDOFF_MODE=$*,sdc_$*)

# Read the views back as the chip top does, one mode and corner a session:
# the abstract and the Liberty view as a macro of an empty top that the
# router reaches, its port arcs against the routed block, then the
# abstract's pins against the GDS labels and the netlist's ports
define readback_step
	@READBACK_STEP=$(1) READBACK_MODE=$(2) READBACK_CORNER=$(3) $(HANDOFF_ENV) $(PNR_RUN) scripts/handoff_readback.tcl \
	  > $(HANDOFF)/logs/readback_$(1)_$(2)_$(3).log 2>&1; status=$$?; grep "^readback:" $(HANDOFF)/logs/readback_$(1)_$(2)_$(3).log; \
	  if [ $$status -ne 0 ]; then echo "readback: $(1) of $(2) at $(3) failed, see $(HANDOFF)/logs/readback_$(1)_$(2)_$(3).log"; exit 1; fi
	@$(LOG_EXCERPT) pnr $(HANDOFF)/logs/readback_$(1)_$(2)_$(3).log --fail-on $(PNR_REFUSED) > $(HANDOFF)/logs/readback_$(1)_$(2)_$(3).messages \
	  || { cat $(HANDOFF)/logs/readback_$(1)_$(2)_$(3).messages; echo "readback: $(1) of $(2) at $(3) refused"; exit 1; }
endef

# Liberty view and read-back of each mode, by corner
define mode_views
$(HANDOFF)/$(TOP)_$(1)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_INPUTS)
	@echo "== handoff $(1) view at $$*"
	$$(call handoff_step,liberty,HANDOFF_MODE=$(1) HANDOFF_CORNER=$$*,lib_$(1)_$$*)

$(HANDOFF)/readback/compare_$(1)_%.txt: $(HANDOFF_VIEWS) scripts/handoff_readback.tcl
	@echo "== handoff read-back of $(1) at $$*"
	@mkdir -p $(HANDOFF)/logs
	$$(call readback_step,top,$(1),$$*)
	$$(call readback_step,routed,$(1),$$*)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_views,$(mode))))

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

handoff-readback: $(HANDOFF_READBACK)
	$(PYTHON_EXE) scripts/handoff_pins.py $(HANDOFF)/$(TOP).lef --gds $(HANDOFF)/$(TOP).gds --netlist $(HANDOFF)/$(TOP).v
	python3 scripts/pin_table.py $(HANDOFF)/$(TOP).lef doc/pins.rst --check

# Read back an abstract with one pin moved and one without a pin; each
# must fail
handoff-readback-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF)/work $(HANDOFF)/logs
	@awk '/^  PIN adc_marker$$/ {pin = 1} pin && $$1 == "RECT" {$$3 += 30; $$5 += 30; $$0 = "        " $$0} \
	  {print} /^  END adc_marker$$/ {pin = 0}' $(HANDOFF)/$(TOP).lef > $(HANDOFF)/work/moved.lef
	@sed '/^  PIN map_swap$$/,/^  END map_swap$$/d' $(HANDOFF)/$(TOP).lef > $(HANDOFF)/work/missing.lef
	@for case in moved missing; do \
	  lef=$(HANDOFF)/work/$$case.lef; log=$(HANDOFF)/logs/readback_bad_$$case.log; \
	  if READBACK_STEP=top READBACK_MODE=func READBACK_CORNER=ss_100C_1v60 READBACK_LEF=$$lef \
	      READBACK_DIR=$(HANDOFF)/work/readback_$$case $(HANDOFF_ENV) $(PNR_RUN) scripts/handoff_readback.tcl > $$log 2>&1 \
	    && $(PYTHON_EXE) scripts/handoff_pins.py $$lef --gds $(HANDOFF)/$(TOP).gds --netlist $(HANDOFF)/$(TOP).v >> $$log 2>&1; then \
	    grep -h "^readback" $$log; echo "the read-back passed the $$case pin"; exit 1; \
	  elif grep -h "FAIL" $$log; then echo "the read-back failed the $$case pin, as it must"; \
	  else tail -5 $$log; echo "the read-back of the $$case pin stopped without a finding"; exit 1; fi; \
	done

# Pin table of the integration notes, from the abstract
pin-table: doc/pins.rst
doc/pins.rst: $(HANDOFF)/$(TOP).lef scripts/pin_table.py
	python3 scripts/pin_table.py $< $@

# Check an abstract that lacks one pin of the timing views, which must fail
handoff-check-bad: $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS)
	@mkdir -p $(HANDOFF)/work $(HANDOFF)/logs
	@sed '/^  PIN adc_valid$$/,/^  END adc_valid$$/d' $(HANDOFF)/$(TOP).lef > $(HANDOFF)/work/bad.lef
	@if HANDOFF_STEP=check_views HANDOFF_LEF=$(HANDOFF)/work/bad.lef $(HANDOFF_ENV) \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/logs/check_bad.log 2>&1; then \
	  grep "^handoff:" $(HANDOFF)/logs/check_bad.log; echo "the hand-off check passed an abstract without adc_valid"; exit 1; \
	elif grep "FAIL.*adc_valid" $(HANDOFF)/logs/check_bad.log; then \
	  echo "the hand-off check failed an abstract without adc_valid, as it must"; \
	else tail -5 $(HANDOFF)/logs/check_bad.log; echo "the hand-off check stopped without naming adc_valid"; exit 1; fi

# The clock report reads the slow corner's extraction of the routed DEF
clock-report clock-report-bad: $(HANDOFF_SOURCE)/$(TOP).odb $(HANDOFF_SOURCE)/$(TOP)_ss_100C_1v60.spef

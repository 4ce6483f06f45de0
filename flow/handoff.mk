# Hand-off views for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift capture
HANDOFF_INPUTS := $(BUILD)/final/$(TOP).odb flow/handoff.tcl flow/settings.tcl $(SDC_FILES) $(BUILD)/kit/views.sha
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)

.PHONY: handoff handoff-check handoff-check-bad

# Run one step of the hand-off script, keep its log and stop on a constraint
# that matches nothing
define handoff_step
	@mkdir -p $(HANDOFF)/logs
	@HANDOFF_STEP=$(1) $(2) BUILD_DIR=$(BUILD) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/logs/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(3).log; echo "handoff: $(3) failed, see $(HANDOFF)/logs/$(3).log"; exit 1; }
	@$(LOG_EXCERPT) pnr $(HANDOFF)/logs/$(3).log --fail-on $(PNR_REFUSED) > $(HANDOFF)/logs/$(3).messages \
	  || { cat $(HANDOFF)/logs/$(3).messages; echo "handoff: $(3) refused, see $(HANDOFF)/logs/$(3).log"; exit 1; }
	@grep "^handoff:" $(HANDOFF)/logs/$(3).log
endef

# Views for the chip, then their checks. Each corner's Liberty and SPEF come
# from a session of their own, so make -j3 writes them side by side.
handoff: handoff-check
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
# netlist with one corner's parasitics under each mode's constraints
handoff-check: $(HANDOFF_VIEWS)
	@echo "== handoff checks"
	$(call handoff_step,check_views,,check_views)
	$(call handoff_step,check_mode,HANDOFF_MODE=func HANDOFF_CORNER=ss_100C_1v60,check_func)
	$(call handoff_step,check_mode,HANDOFF_MODE=shift HANDOFF_CORNER=tt_025C_1v80,check_shift)
	$(call handoff_step,check_mode,HANDOFF_MODE=capture HANDOFF_CORNER=ff_n40C_1v95,check_capture)

# Check an abstract that lacks one pin of the timing views, which must fail
handoff-check-bad: $(HANDOFF)/$(TOP).lef
	@mkdir -p $(HANDOFF)/work $(HANDOFF)/logs
	@sed '/^  PIN adc_valid$$/,/^  END adc_valid$$/d' $(HANDOFF)/$(TOP).lef > $(HANDOFF)/work/bad.lef
	@if HANDOFF_STEP=check_views HANDOFF_LEF=$(HANDOFF)/work/bad.lef BUILD_DIR=$(BUILD) \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/logs/check_bad.log 2>&1; then \
	  grep "^handoff:" $(HANDOFF)/logs/check_bad.log; echo "the hand-off check passed an abstract without adc_valid"; exit 1; \
	else grep FAIL $(HANDOFF)/logs/check_bad.log; echo "the hand-off check failed an abstract without adc_valid, as it must"; fi

# Revision 1.2 as a metal-only ECO on release 1.2's routed database
#
# The patches in eco/rev1.2 apply to the RTL and bench of record (revision
# 1.1). The ECO follows doc/plan.rst, ECO method: the two syntheses are
# compared register by register, each changed cone is cut at its matched
# signals, the rebuilt logic is mapped onto spare cell types and assigned to
# placed spares, and only metal and vias change.

ECO2 := $(BUILD)/eco2
ECO2_INPUTS := eco/rev1.2
ECO2_CONFIG := signoff/kcal_eco2.toml
ECO2_PATCHES := $(sort $(wildcard $(ECO2_INPUTS)/*.patch))

.PHONY: eco2-src eco2-synth eco2-diff eco2-patch bench-ci-eco2

# Patched copy of the RTL and bench, and its design description
eco2-src: $(ECO2)/design.json
$(ECO2)/src.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(ECO2_PATCHES) design.json scripts/eco_design.py)
$(ECO2)/design.json: $(ECO2)/src.sha
	@echo "== eco2 sources"
	@rm -rf $(ECO2)/src && mkdir -p $(ECO2)/src && cp -r rtl tb $(ECO2)/src/
	@for patch in $(ECO2_PATCHES); do \
	  echo "applying $$patch"; patch -s -d $(ECO2)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@python3 scripts/eco_design.py design.json $(ECO2)/src $@

# Synthesis of the patched copy with the release's script and settings
ECO2_RTL = $(addprefix $(ECO2)/src/,$(RTL_FILES))
ECO2_SYNTH_SOURCES = $(addprefix $(ECO2)/synth/src/,$(notdir $(RTL_FILES)))
eco2-synth: $(ECO2)/synth/$(TOP).v
$(ECO2)/synth/inputs.sha: $(ECO2)/design.json $(BUILD)/kit/views.sha FORCE
	$(call content_stamp,$(ECO2_RTL) $(SDC_FILES) tools/synth.tcl $(BUILD)/kit/views.sha)
$(ECO2)/synth/$(TOP).v: $(ECO2)/synth/inputs.sha
	@echo "== eco2 synthesis"
	@rm -rf $(ECO2)/synth/src && mkdir -p $(ECO2)/synth/src && cp $(ECO2_RTL) $(ECO2)/synth/src/
	@start=$$(date +%s); \
	$(SYNTH_RUN) $(ECO2)/synth $(BUILD)/kit constraints/func.sdc $(ECO2_SYNTH_SOURCES) > $(ECO2)/synth/synth.log 2>&1 \
	  || { tail -30 $(ECO2)/synth/synth.log; exit 1; }; \
	echo "eco2 synth $$(( $$(date +%s) - start )) s" > $(ECO2)/synth/time.txt
	@$(LOG_EXCERPT) synth $(ECO2)/synth/synth.log --fail-on $(SYNTH_REFUSED) \
	  || { rm -f $(ECO2)/synth/$(TOP).v; exit 1; }
	@$(LOG_EXCERPT) synth-area $(ECO2)/synth/cells.rpt $(ECO2)/synth/area.rpt
	@cat $(ECO2)/synth/time.txt

# Registers whose next state differs between release 1.2's synthesis and the
# patched one, with a counterexample each
eco2-diff: $(ECO2)/diff/differences.json
$(ECO2)/diff/differences.json: $(ECO2)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v
	@echo "== eco2 comparison of the two syntheses"
	@work=$$(realpath $(BUILD))/eco2/diff; rm -rf $$work; mkdir -p $$work/in; \
	cp $(BUILD)/synth/$(TOP).v $$work/in/golden.v; cp $(ECO2)/synth/$(TOP).v $$work/in/revised.v; \
	( $(call equiv_diff,$$work,$(realpath $(ECO1_LIBS)),clk_smp clk_core hclk tck) ); status=$$?; \
	if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then tail -20 $$work/run.log; echo "comparison ended with $$status"; exit 1; fi; \
	grep -i "^INCONCLUSIVE\|^NOT EQUIVALENT\|points that differ" $$work/run.log || { echo "comparison gave no verdict"; exit 1; }; \
	mv $$work/report.json $$work/differences.json

# The revision 1.2 bench, as CI runs it
bench-ci-eco2: $(ECO2)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_eco2

# The patch on spares: changed sinks, the cut of eco/rev1.2/cut.txt, its
# mapping onto spare types (mapped.v) and the nearest free spares, proved
# sink by sink by the solver
ECO2_PATCH_LIBS = $(ECO1_LIBS)
eco2-patch: $(ECO2)/patch/patch.tcl
$(ECO2)/patch/inputs.sha: $(ECO2)/synth/$(TOP).v $(BUILD)/final/$(TOP).odb FORCE
	$(call content_stamp,$(ECO2)/synth/$(TOP).v $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).def scripts/eco_spare.py scripts/eco_cone.py tools/spare_map.tcl $(ECO2_INPUTS)/cut.txt $(ECO2_INPUTS)/mapped.v)
$(ECO2)/patch/patch.tcl: $(ECO2)/patch/inputs.sha
	@echo "== eco2 patch"
	@start=$$(date +%s); \
	python3 scripts/eco_spare.py $(BUILD)/final/$(TOP).v $(ECO2)/synth/$(TOP).v --def $(BUILD)/final/$(TOP).def \
	  $(foreach lib,$(ECO2_PATCH_LIBS),--liberty $(lib)) --sat "$(EQUIV_SAT)" --map "$(SPARE_MAP_RUN)" \
	  --suspect u_ahb. --suspect ahb_ --recipe $(ECO2_INPUTS)/cut.txt --mapped $(ECO2_INPUTS)/mapped.v \
	  --out $(ECO2)/patch > $(ECO2)/patch/patch.log 2>&1 \
	  || { tail -30 $(ECO2)/patch/patch.log; rm -f $@; exit 1; }; \
	echo "eco2 patch $$(( $$(date +%s) - start )) s" > $(ECO2)/patch/time.txt
	@tail -4 $(ECO2)/patch/patch.log; cat $(ECO2)/patch/time.txt

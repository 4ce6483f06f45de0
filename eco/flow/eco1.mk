# A functional change as an ECO on a routed database
#
# Release 1.1 (commit f40db4f) applied revision 1.1 this way to release
# 1.0's database. Its patches and sign-off configuration stay in eco/rev1.1
# and apply only to release 1.0's RTL, so no target of the main build calls
# these. A later change gives its own folder of inputs in ECO1_INPUTS.

ECO1 := $(BUILD)/eco1
ECO1_INPUTS ?= eco/rev1.1
ECO1_CONFIG := $(ECO1_INPUTS)/kcal_eco1.toml
ECO1_PATCHES := $(sort $(wildcard $(ECO1_INPUTS)/*.patch))

.PHONY: eco1-src eco1-synth eco1 eco1-layout bench-ci-eco1

# Patched copy of the RTL and bench, and its design description
eco1-src: $(ECO1)/design.json
$(ECO1)/src.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(ECO1_PATCHES) design.json scripts/eco_design.py)
$(ECO1)/design.json: $(ECO1)/src.sha
	@echo "== eco1 sources"
	@rm -rf $(ECO1)/src && mkdir -p $(ECO1)/src && cp -r rtl tb $(ECO1)/src/
	@for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; patch -s -d $(ECO1)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@python3 scripts/eco_design.py design.json $(ECO1)/src $@

# Synthesis of the patched copy with the release's script and settings
ECO1_RTL = $(addprefix $(ECO1)/src/,$(RTL_FILES))
ECO1_SYNTH_SOURCES = $(addprefix $(ECO1)/synth/src/,$(notdir $(RTL_FILES)))
eco1-synth: $(ECO1)/synth/$(TOP).v
$(ECO1)/synth/inputs.sha: $(ECO1)/design.json $(BUILD)/kit/views.sha FORCE
	$(call content_stamp,$(ECO1_RTL) $(SDC_FILES) tools/synth.tcl $(BUILD)/kit/views.sha)
$(ECO1)/synth/$(TOP).v: $(ECO1)/synth/inputs.sha
	@echo "== eco1 synthesis"
	@rm -rf $(ECO1)/synth/src && mkdir -p $(ECO1)/synth/src && cp $(ECO1_RTL) $(ECO1)/synth/src/
	@start=$$(date +%s); \
	$(SYNTH_RUN) $(ECO1)/synth $(BUILD)/kit constraints/func.sdc $(ECO1_SYNTH_SOURCES) > $(ECO1)/synth/synth.log 2>&1 \
	  || { tail -30 $(ECO1)/synth/synth.log; exit 1; }; \
	echo "eco1 synth $$(( $$(date +%s) - start )) s" > $(ECO1)/synth/time.txt
	@$(LOG_EXCERPT) synth $(ECO1)/synth/synth.log --fail-on $(SYNTH_REFUSED) \
	  || { rm -f $(ECO1)/synth/$(TOP).v; exit 1; }
	@$(LOG_EXCERPT) synth-area $(ECO1)/synth/cells.rpt $(ECO1)/synth/area.rpt
	@cat $(ECO1)/synth/time.txt

# Registers whose next state differs between the release's synthesis and the
# patched one, with a counterexample each
ECO1_LIBS = $(PDK_DIR)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
$(ECO1)/diff/differences.json: $(ECO1)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v
	@echo "== eco1 comparison of the two syntheses"
	@work=$$(realpath $(BUILD))/eco1/diff; rm -rf $$work; mkdir -p $$work/in; \
	cp $(BUILD)/synth/$(TOP).v $$work/in/golden.v; cp $(ECO1)/synth/$(TOP).v $$work/in/revised.v; \
	( $(call equiv_diff,$$work,$(realpath $(ECO1_LIBS)),clk_smp clk_core hclk tck) ); status=$$?; \
	if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then tail -20 $$work/run.log; echo "comparison ended with $$status"; exit 1; fi; \
	grep -i "^INCONCLUSIVE\|^NOT EQUIVALENT\|points that differ" $$work/run.log || { echo "comparison gave no verdict"; exit 1; }; \
	mv $$work/report.json $$work/differences.json

# The patch: the changed registers' cones copied from the new netlist, the
# dead gates of the old ones
SCAN_MAP := $(foreach kind,rtp stp xtp,$(foreach size,1 2 4,--scan-map sky130_fd_sc_hd__df$(kind)_$(size)=sky130_fd_sc_hd__sdf$(kind)_$(size)))
$(ECO1)/patch/patch.tcl: $(ECO1)/diff/differences.json $(BUILD)/final/$(TOP).odb scripts/eco_cone.py
	@echo "== eco1 patch"
	@mkdir -p $(@D)
	python3 scripts/eco_cone.py $(BUILD)/final/$(TOP).v $(ECO1)/synth/$(TOP).v --def $(BUILD)/final/$(TOP).def \
	  $(foreach lib,$(ECO1_LIBS),--liberty $(lib)) $(SCAN_MAP) --differs $< \
	  --patch $(ECO1)/patch/patch.json --report $(ECO1)/patch/patch.rpt --tcl $@

# The patch on the released database: placed with every other cell held,
# hung on the hclk tree and chain, routed where it touches
eco1: $(ECO1)/final/$(TOP).odb
$(ECO1)/final/$(TOP).odb: $(ECO1)/patch/patch.tcl flow/eco1.tcl $(FLOW_COMMON)
	@echo "== eco1"
	@mkdir -p $(ECO1)/final
	@start=$$(date +%s); \
	BUILD_DIR=$(BUILD) $(PNR_RUN) flow/eco1.tcl > $(ECO1)/eco1.log 2>&1 \
	  || { tail -30 $(ECO1)/eco1.log; echo "eco1 failed, see $(ECO1)/eco1.log"; rm -f $@; exit 1; }; \
	echo "eco1 $$(( $$(date +%s) - start )) s" > $(ECO1)/time.txt
	@$(LOG_EXCERPT) pnr $(ECO1)/eco1.log --fail-on $(PNR_REFUSED) > $(ECO1)/messages.txt \
	  || { cat $(ECO1)/messages.txt; rm -f $@; exit 1; }
	@grep "^eco1:" $(ECO1)/eco1.log; cat $(ECO1)/eco.rpt $(ECO1)/time.txt

# GDS and picture of the ECO's layout
eco1-layout: $(ECO1)/final/$(TOP).gds $(ECO1)/final/layout.png $(ECO1)/final/eco_map.png
$(ECO1)/final/$(TOP).gds: $(ECO1)/final/$(TOP).odb scripts/stream_gds.py
	python3 scripts/stream_gds.py $(ECO1)/final/$(TOP).def $@ --top $(TOP) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach lef,$(wildcard $(BUILD)/kit/*.lef),--lef $(lef)) \
	  --cells $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	  --cells $(SRAM_GDS)/sky130_sram_2kbyte_1rw1r_32x512_8.gds --cells $(SRAM_GDS)/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
	  > $(ECO1)/final/gds.log 2>&1 || { cat $(ECO1)/final/gds.log; rm -f $@; exit 1; }
	@tail -2 $(ECO1)/final/gds.log

# Where the ECO added (red, flops green) and removed (blue) cells
$(ECO1)/final/eco_map.png: $(ECO1)/final/$(TOP).odb scripts/eco_map.py
	python3 scripts/eco_map.py $(BUILD)/final/$(TOP).def $(ECO1)/final/$(TOP).def --png $@

$(ECO1)/final/layout.png: $(ECO1)/final/$(TOP).odb flow/image.tcl
	IMAGE_DEF=$(ECO1)/final/$(TOP).def IMAGE_FILE=$@ IMAGE_WIRES=1 BUILD_DIR=$(BUILD) \
	  $(IMAGE_RUN) flow/image.tcl > $(ECO1)/final/image.log 2>&1

# The patched bench, as CI runs it
bench-ci-eco1: $(ECO1)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_eco1

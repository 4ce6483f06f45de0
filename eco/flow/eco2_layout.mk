# Layout of the metal-only ECO

ECO2_PATCH ?= $(ECO2)/patch/patch.tcl
ECO2_FINAL := $(ECO2)/final
ECO2_BAD := $(ECO2)/bad
ECO2_TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

.PHONY: eco2 eco2-spef eco2-timing eco2-layout eco2-base eco2-base-bad

# The patch on release 1.2's routed database, routed again where its pins
# changed with every cell locked, and the nets whose wiring differs from
# release 1.2's DEF
eco2: $(ECO2_FINAL)/$(TOP).odb
$(ECO2_FINAL)/inputs.sha: $(ECO2_PATCH) $(BUILD)/final/$(TOP).odb FORCE
	$(call content_stamp,$(ECO2_PATCH) $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).def $(BUILD)/final/drc.rpt \
	  flow/eco2.tcl scripts/rerouted_nets.py $(FLOW_COMMON))
$(ECO2_FINAL)/$(TOP).odb: $(ECO2_FINAL)/inputs.sha
	@echo "== eco2"
	@rm -f $@ $(ECO2_FINAL)/eco.rpt
	@start=$$(date +%s); \
	ECO2_PATCH=$(ECO2_PATCH) BUILD_DIR=$(BUILD) $(PNR_RUN) flow/eco2.tcl > $(ECO2_FINAL)/eco2.log 2>&1 \
	  || { tail -30 $(ECO2_FINAL)/eco2.log; echo "eco2 failed, see $(ECO2_FINAL)/eco2.log"; rm -f $@; exit 1; }; \
	python3 scripts/rerouted_nets.py $(BUILD)/final/$(TOP).def $(ECO2_FINAL)/$(TOP).def --lef $(ECO2_TECH_LEF) \
	  --edited $(ECO2_FINAL)/edited_nets.txt --list $(ECO2_FINAL)/rerouted_nets.txt --report $(ECO2_FINAL)/eco.rpt \
	  || { echo "eco2 changed more than signal wiring"; rm -f $@; exit 1; }; \
	echo "eco2 $$(( $$(date +%s) - start )) s" > $(ECO2_FINAL)/time.txt
	@$(LOG_EXCERPT) pnr $(ECO2_FINAL)/eco2.log --fail-on $(PNR_REFUSED) > $(ECO2_FINAL)/messages.txt \
	  || { cat $(ECO2_FINAL)/messages.txt; rm -f $@; exit 1; }
	@grep "^eco2:" $(ECO2_FINAL)/eco2.log; cat $(ECO2_FINAL)/eco.rpt $(ECO2_FINAL)/time.txt

# Parasitics at every corner, by the pattern rule of the main flow
eco2-spef: $(foreach corner,$(EXTRACT_CORNERS),$(ECO2_FINAL)/$(TOP)_$(corner).spef)

# Setup and hold in every mode at both corners on the extraction, beside
# release 1.2's
eco2-timing: $(ECO2_FINAL)/summary.rpt
$(ECO2_FINAL)/summary.rpt: $(ECO2_FINAL)/$(TOP).odb $(BUILD)/final/summary.rpt \
	  $(foreach corner,$(ECO_CORNERS),$(ECO2_FINAL)/$(TOP)_$(corner).spef)
	@echo "== eco2 timing"
	@rm -f $@
	@ECO2_STEP=timing BUILD_DIR=$(BUILD) $(PNR_RUN) flow/eco2.tcl > $(ECO2_FINAL)/timing.log 2>&1 \
	  || { tail -30 $(ECO2_FINAL)/timing.log; echo "eco2 timing failed, see $(ECO2_FINAL)/timing.log"; rm -f $@; exit 1; }
	@$(LOG_EXCERPT) pnr $(ECO2_FINAL)/timing.log --fail-on $(PNR_REFUSED) > $(ECO2_FINAL)/timing_messages.txt \
	  || { cat $(ECO2_FINAL)/timing_messages.txt; rm -f $@; exit 1; }
	@sed -n '/^scene /,$$p' $(ECO2_FINAL)/timing.rpt

# GDS, the layout picture, and where the spares used and the rerouted nets
# lie
eco2-layout: $(ECO2_FINAL)/$(TOP).gds $(ECO2_FINAL)/layout.png $(ECO2_FINAL)/eco2_map.png
$(ECO2_FINAL)/$(TOP).gds: $(ECO2_FINAL)/$(TOP).odb scripts/stream_gds.py
	python3 scripts/stream_gds.py $(ECO2_FINAL)/$(TOP).def $@ --top $(TOP) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(ECO2_TECH_LEF) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach lef,$(wildcard $(BUILD)/kit/*.lef),--lef $(lef)) \
	  --cells $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	  --cells $(SRAM_GDS)/sky130_sram_2kbyte_1rw1r_32x512_8.gds --cells $(SRAM_GDS)/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
	  > $(ECO2_FINAL)/gds.log 2>&1 || { cat $(ECO2_FINAL)/gds.log; rm -f $@; exit 1; }
	@tail -2 $(ECO2_FINAL)/gds.log

$(ECO2_FINAL)/layout.png: $(ECO2_FINAL)/$(TOP).odb flow/image.tcl
	IMAGE_DEF=$(ECO2_FINAL)/$(TOP).def IMAGE_FILE=$@ IMAGE_WIRES=1 BUILD_DIR=$(BUILD) \
	  $(IMAGE_RUN) flow/image.tcl > $(ECO2_FINAL)/image.log 2>&1

# Used spares red, other spares green, the nets whose pins changed blue and
# neighbours that the router moved orange, on the die and in a close-up
$(ECO2_FINAL)/eco2_map.png: $(ECO2_FINAL)/$(TOP).odb scripts/eco2_map.py
	python3 scripts/eco2_map.py $(ECO2_FINAL)/$(TOP).def --rerouted $(ECO2_FINAL)/rerouted_nets.txt \
	  --edited $(ECO2_FINAL)/edited_nets.txt --used $(ECO2_FINAL)/spares_used.txt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --png $@ --zoom $(ECO2_FINAL)/eco2_zoom.png

# Base layers and cell placement of the ECO's GDS against release 1.2's
eco2-base: $(ECO2_FINAL)/$(TOP).gds $(BUILD)/final/$(TOP).gds
	$(PYTHON_EXE) scripts/base_layers.py $(BUILD)/final/$(TOP).gds $(ECO2_FINAL)/$(TOP).gds --top $(TOP)

# The same check on copies of the ECO's GDS with one cell moved by a site
# and with one li1 shape added, where it must fail
BAD_BASE = $(PYTHON_EXE) scripts/base_layers.py $(BUILD)/final/$(TOP).gds $(ECO2_BAD)/$(1).gds --top $(TOP)
eco2-base-bad: $(ECO2_FINAL)/$(TOP).gds $(BUILD)/final/$(TOP).gds
	@mkdir -p $(ECO2_BAD) $(CHECK_DIR)/bad
	@$(PYTHON_EXE) scripts/bad_inputs.py gds-move $(ECO2_FINAL)/$(TOP).gds $(ECO2_BAD)/moved.gds --top $(TOP)
	$(call expect_failure,base_moved,$(call BAD_BASE,moved),^FAIL placement: .* (gone|new))
	@$(PYTHON_EXE) scripts/bad_inputs.py gds-li1 $(ECO2_FINAL)/$(TOP).gds $(ECO2_BAD)/li1.gds --top $(TOP)
	$(call expect_failure,base_li1,$(call BAD_BASE,li1),^FAIL li1 differs)

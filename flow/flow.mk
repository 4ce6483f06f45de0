# Layout flow through global placement and a first global route

BUILD ?= build
TOP := kcal
ifndef PNR
include tools/tools.mk
endif

RTL_FILES := $(shell python3 scripts/design_files.py)
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/checks.tcl tools/pnr_hooks.tcl $(SDC_FILES) $(BUILD)/kit/views.sha

.PHONY: FORCE kit synth floorplan grid scan place groute layout-image flow flow-ci \
	cts route trim eco final gds final-image layout power-sources clock-report clock-report-bad clock-estimate signoff \
	check-floorplan check-floorplan-bad equivalence record long-nets placement-seed

# A stage runs again when the hash of its inputs changes, not their dates.
# Each stage compares a fresh list of hashes with the last one and touches
# its stamp only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Run one stage of the router and keep its log and run time
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	BUILD_DIR=$(BUILD) $(PNR_RUN) flow/$(2).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(1).log; echo "$(1) failed, see $(BUILD)/$(1)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/time.txt
	@$(LOG_EXCERPT) pnr $(BUILD)/$(1)/$(1).log --fail-on $(PNR_REFUSED) > $(BUILD)/$(1)/messages.txt \
	  || { cat $(BUILD)/$(1)/messages.txt; rm -f $(BUILD)/$(1)/$(TOP).odb; exit 1; }
	@grep -v LPN-0001 $(BUILD)/$(1)/messages.txt | tail -5
	@cat $(BUILD)/$(1)/time.txt
endef

# SRAM views without the unmeetable pin limit, with antenna areas
kit: $(BUILD)/kit/views.sha
$(BUILD)/kit/views.sha: scripts/sram_views.py
	python3 scripts/sram_views.py $(BUILD)/kit
	@sha256sum $(BUILD)/kit/*.lib $(BUILD)/kit/*.lef > $@

# Synthesis, from a copy of the sources that the equivalence check reads too
SYNTH_SOURCES = $(addprefix $(BUILD)/synth/src/,$(notdir $(RTL_FILES)))
synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/inputs.sha: $(BUILD)/kit/views.sha FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(BUILD)/kit/views.sha)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha $(BUILD)/kit/views.sha
	@echo "== synthesis"
	@rm -rf $(BUILD)/synth/src && mkdir -p $(BUILD)/synth/src && cp $(RTL_FILES) $(BUILD)/synth/src/
	@start=$$(date +%s); \
	$(SYNTH_RUN) $(BUILD)/synth $(BUILD)/kit constraints/func.sdc $(SYNTH_SOURCES) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/synth/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(BUILD)/synth/time.txt
	@$(LOG_EXCERPT) synth $(BUILD)/synth/synth.log --fail-on $(SYNTH_REFUSED) \
	  || { rm -f $(BUILD)/synth/$(TOP).v; exit 1; }
	@$(LOG_EXCERPT) synth-area $(BUILD)/synth/cells.rpt $(BUILD)/synth/area.rpt
	@cat $(BUILD)/synth/time.txt

# Outline, macros and pins
floorplan: $(BUILD)/floorplan/$(TOP).odb
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v FORCE
	$(call content_stamp,$(BUILD)/synth/$(TOP).v flow/floorplan.tcl doc/pins.rst $(FLOW_COMMON))
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,floorplan)
	@cat $(BUILD)/floorplan/outline.rpt

# Taps and power grid
grid: $(BUILD)/grid/$(TOP).odb
$(BUILD)/grid/inputs.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call content_stamp,$(BUILD)/floorplan/$(TOP).odb flow/pdn.tcl $(FLOW_COMMON))
$(BUILD)/grid/$(TOP).odb: $(BUILD)/grid/inputs.sha
	$(call run_stage,grid,pdn)

# Scan flop swap
scan: $(BUILD)/scan/$(TOP).odb
$(BUILD)/scan/inputs.sha: $(BUILD)/grid/$(TOP).odb FORCE
	$(call content_stamp,$(BUILD)/grid/$(TOP).odb flow/scan_swap.tcl $(FLOW_COMMON))
$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha
	$(call run_stage,scan,scan_swap)

# Global placement, chain stitching and detailed placement
place: $(BUILD)/place/$(TOP).odb
$(BUILD)/place/inputs.sha: $(BUILD)/scan/$(TOP).odb FORCE
	$(call content_stamp,$(BUILD)/scan/$(TOP).odb flow/place.tcl flow/placement_seed.txt flow/spares.tcl flow/scan_stitch.tcl flow/timing_report.tcl $(FLOW_COMMON))
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	$(call run_stage,place,place)
	@cat $(BUILD)/place/timing.rpt

# Layout picture from the placed DEF
layout-image: $(BUILD)/place/layout.png
$(BUILD)/place/layout.png: $(BUILD)/place/$(TOP).odb flow/image.tcl
	IMAGE_DEF=$(BUILD)/place/$(TOP).def IMAGE_FILE=$@ BUILD_DIR=$(BUILD) \
	  $(IMAGE_RUN) flow/image.tcl > $(BUILD)/place/image.log 2>&1

# First global route and its congestion
groute: $(BUILD)/groute/$(TOP).odb
$(BUILD)/groute/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call content_stamp,$(BUILD)/place/$(TOP).odb flow/groute.tcl $(FLOW_COMMON))
$(BUILD)/groute/$(TOP).odb: $(BUILD)/groute/inputs.sha
	$(call run_stage,groute,groute)
	@$(LOG_EXCERPT) groute $(BUILD)/groute/groute.log > $(BUILD)/groute/congestion.txt
	@python3 scripts/congestion_map.py $(BUILD)/groute/congestion.rpt $(BUILD)/place/$(TOP).def --full \
	  --png $(BUILD)/groute/congestion.png >> $(BUILD)/groute/congestion.txt
	@cat $(BUILD)/groute/congestion.txt

flow: place layout-image

# What CI runs of the flow
flow-ci: place layout-image equivalence check-floorplan check-floorplan-bad

# Placed netlist against the RTL. The checker refuses paths through links,
# so the job runs in the real folder, with its inputs one folder below.
PDK_DIR := $(if $(PDK_ROOT),$(PDK_ROOT),/opt/pdk)/sky130A
equivalence: $(BUILD)/equiv/verdict.txt
$(BUILD)/equiv/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call content_stamp,$(BUILD)/synth/$(TOP).v $(BUILD)/place/$(TOP).v tools/equiv.yaml scripts/strip_ports.py)
$(BUILD)/equiv/verdict.txt: $(BUILD)/equiv/inputs.sha
	@echo "== equivalence"
	@work=$$(realpath $(BUILD))/equiv; kit=$$(realpath $(BUILD))/kit; \
	libs="$(PDK_DIR)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $$kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $$kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"; \
	rm -rf $$work/golden $$work/revised $$work/stages $$work/verdict.txt; mkdir -p $$work/golden $$work/revised; \
	$(SYNTH_REF) --top $(TOP) $$(for lib in $$libs; do echo --lib $$lib; done) --remove-port scan_out \
	  --findings $$work/golden/findings.txt -o $$work/golden/ref.v $(SYNTH_SOURCES) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; exit 1; }; \
	python3 scripts/strip_ports.py $(BUILD)/place/$(TOP).v $$work/revised/$(TOP).v --port scan_out; \
	cp -r $$(realpath $(BUILD))/synth/stages $$work/stages; \
	sed "s#@LIBERTY_FILES@#$$(for lib in $$libs; do printf "'%s', " $$lib; done | sed 's/, $$//')#" \
	  tools/equiv.yaml > $$work/job.yaml; \
	start=$$(date +%s); cd $$work; $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; cd - > /dev/null; \
	echo "equiv $$(( $$(date +%s) - start )) s" > $$work/time.txt; \
	$(LOG_EXCERPT) equiv $$work/run.log | tail -3; cat $$work/time.txt; \
	if [ $$status -ne 0 ]; then echo "equivalence not proved, exit $$status"; exit 1; fi; \
	echo pass > $$work/verdict.txt

# Floorplan and scan rules on the placed design, and once on a bad case
check-floorplan: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def \
	  --settings flow/settings.tcl --synth-area $(BUILD)/synth/area.rpt

check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad.def \
	  --settings flow/settings.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  cat $(BUILD)/check_floorplan_bad.log; echo "the floorplan check passed a bad layout"; exit 1; \
	else grep FAIL $(BUILD)/check_floorplan_bad.log; echo "the floorplan check failed the bad layout, as it must"; fi
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad_tie_row.def \
	  --settings flow/settings.tcl > $(BUILD)/check_floorplan_bad_tie_row.log 2>&1; then \
	  cat $(BUILD)/check_floorplan_bad_tie_row.log; echo "the floorplan check passed a cell on a tie row"; exit 1; \
	elif grep -E "^FAIL keep-outs: .*buffer_on_row \(sky130_fd_sc_hd__buf_2\) on a tie row" $(BUILD)/check_floorplan_bad_tie_row.log; then \
	  echo "the floorplan check failed a buffer on a tie row, as it must"; \
	else cat $(BUILD)/check_floorplan_bad_tie_row.log; echo "the floorplan check did not judge the tie row"; exit 1; fi

# Clock trees: trunk, branches and leaves from the roots, then repair
cts: $(BUILD)/cts/$(TOP).odb
$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call content_stamp,$(BUILD)/place/$(TOP).odb flow/cts.tcl flow/clock_tree.tcl flow/clock_pad.tcl flow/timing_report.tcl $(FLOW_COMMON))
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts,cts)
	@tail -3 $(BUILD)/cts/tree.rpt
	@grep -E "^(clk_|hclk|worst)" $(BUILD)/cts/timing.rpt; cat $(BUILD)/cts/hold.rpt

# Global and detailed routing, antenna repair and fill
route: $(BUILD)/route/$(TOP).odb
$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	$(call content_stamp,$(BUILD)/cts/$(TOP).odb flow/route.tcl $(FLOW_COMMON))
$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(call run_stage,route,route)
	@grep -E "^route:" $(BUILD)/route/route.log
	@python3 scripts/congestion_map.py $(BUILD)/route/congestion.rpt $(BUILD)/place/$(TOP).def --full \
	  > $(BUILD)/route/congestion.txt
	@cat $(BUILD)/route/congestion.txt

# Parasitics of a routed stage at one corner, extracted from its DEF as
# sign-off extracts the final layout
EXTRACT_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
%/$(TOP).def: %/$(TOP).odb
	@test -f $@ || { echo "$@ is missing beside its database"; exit 1; }

define extract_corner
%/extract_$(1).sha: %/$(TOP).def FORCE
	$$(call content_stamp,$$< flow/extract.tcl flow/settings.tcl $(BUILD)/kit/views.sha)
%/$(TOP)_$(1).spef: %/extract_$(1).sha
	@echo "== $$* parasitics at $(1)"
	@start=$$$$(date +%s); \
	EXTRACT_DEF=$$*/$(TOP).def EXTRACT_CORNER=$(1) EXTRACT_SPEF=$$@ BUILD_DIR=$(BUILD) \
	  $(EXTRACT_RUN) flow/extract.tcl > $$*/extract_$(1).log 2>&1 \
	  || { tail -20 $$*/extract_$(1).log; echo "extraction of $$* at $(1) failed"; rm -f $$@; exit 1; }; \
	echo "extract $(1) $$$$(( $$$$(date +%s) - start )) s" > $$*/extract_$(1).time
	@$(LOG_EXCERPT) pnr $$*/extract_$(1).log > $$*/extract_$(1).messages \
	  || { cat $$*/extract_$(1).messages; rm -f $$@; exit 1; }
	@cat $$*/extract_$(1).time
endef
$(foreach corner,$(EXTRACT_CORNERS),$(eval $(call extract_corner,$(corner))))
# Keep the DEF and each corner's files, which make counts as intermediate
# when a later target reaches them through these patterns
.PRECIOUS: %/$(TOP).def $(foreach corner,$(EXTRACT_CORNERS),%/$(TOP)_$(corner).spef %/extract_$(corner).sha)

# Clock padding on the routed wires, timed on their extraction at the slow
# corner
trim: $(BUILD)/trim/$(TOP).odb
$(BUILD)/trim/inputs.sha: $(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP)_ss_100C_1v60.spef FORCE
	$(call content_stamp,$(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP)_ss_100C_1v60.spef flow/clock_trim.tcl flow/clock_pad.tcl $(FLOW_COMMON))
$(BUILD)/trim/$(TOP).odb: $(BUILD)/trim/inputs.sha
	$(call run_stage,trim,clock_trim)
	@grep -E "^trim:" $(BUILD)/trim/trim.log

# Repairs on the routed wires, judged on their extraction at the slow and
# fast corners. Each round extracts the layout that it judges and repairs
# what misses; the stage fails when a miss outlasts the rounds. The inner
# make only extracts, and takes the database that it judges as it stands.
ECO_CORNERS := ss_100C_1v60 ff_n40C_1v95
eco: $(BUILD)/eco/$(TOP).odb
$(BUILD)/eco/inputs.sha: $(BUILD)/trim/$(TOP).odb FORCE
	$(call content_stamp,$(BUILD)/trim/$(TOP).odb flow/eco.tcl flow/tck_balance.tcl flow/extract.tcl $(FLOW_COMMON))
$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha
	@echo "== eco"
	@rm -f $@ $(BUILD)/eco/verdict.txt $(BUILD)/eco/round_*.rpt $(BUILD)/eco/slow_nets_*.txt
	@# make -n runs a line that calls make, so the rounds check for a dry run
	@if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then echo "eco: rounds left out of a dry run"; exit 0; fi; \
	start=$$(date +%s); stage=trim; round=1; : > $(BUILD)/eco/eco.log; \
	while :; do \
	  $(MAKE) --no-print-directory -o $(BUILD)/$$stage/$(TOP).odb \
	    $(foreach corner,$(ECO_CORNERS),$(BUILD)/$$stage/$(TOP)_$(corner).spef) || exit 1; \
	  ECO_ROUND=$$round BUILD_DIR=$(BUILD) $(PNR_RUN) flow/eco.tcl >> $(BUILD)/eco/eco.log 2>&1; status=$$?; \
	  grep "^eco: round $$round" $(BUILD)/eco/eco.log; \
	  if [ $$status -ne 0 ]; then tail -30 $(BUILD)/eco/eco.log; echo "eco failed, see $(BUILD)/eco/eco.log"; rm -f $@; exit 1; fi; \
	  if [ "$$(cat $(BUILD)/eco/verdict.txt)" = met ]; then break; fi; \
	  stage=eco; round=$$((round + 1)); \
	done; \
	cp $(BUILD)/eco/round_1.rpt $(BUILD)/eco/before.rpt; cp $(BUILD)/eco/round_$$round.rpt $(BUILD)/eco/after.rpt; \
	echo "eco $$(( $$(date +%s) - start )) s, $$round rounds" > $(BUILD)/eco/time.txt
	@$(LOG_EXCERPT) pnr $(BUILD)/eco/eco.log --fail-on $(PNR_REFUSED) > $(BUILD)/eco/messages.txt \
	  || { cat $(BUILD)/eco/messages.txt; rm -f $@; exit 1; }
	@grep -v LPN-0001 $(BUILD)/eco/messages.txt | tail -5
	@cat $(BUILD)/eco/after.rpt $(BUILD)/eco/time.txt

# Final database, DEF and netlist, their timing on the extraction of the
# DEF, then the GDS and the picture
final: $(BUILD)/final/summary.rpt
$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(TOP).odb FORCE
	$(call content_stamp,$(BUILD)/eco/$(TOP).odb flow/final.tcl flow/timing_report.tcl $(FLOW_COMMON))
$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha
	$(call run_stage,final,final)

$(BUILD)/final/summary.rpt: $(BUILD)/final/$(TOP).odb $(foreach corner,$(ECO_CORNERS),$(BUILD)/final/$(TOP)_$(corner).spef)
	@echo "== final timing"
	@rm -f $@
	@FINAL_STEP=timing BUILD_DIR=$(BUILD) $(PNR_RUN) flow/final.tcl > $(BUILD)/final/timing.log 2>&1 \
	  || { tail -30 $(BUILD)/final/timing.log; echo "final timing failed, see $(BUILD)/final/timing.log"; rm -f $@; exit 1; }
	@$(LOG_EXCERPT) pnr $(BUILD)/final/timing.log --fail-on $(PNR_REFUSED) > $(BUILD)/final/timing_messages.txt \
	  || { cat $(BUILD)/final/timing_messages.txt; rm -f $@; exit 1; }
	@cat $@

PLATFORM_DIR := $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)/platforms/sky130hd
SRAM_GDS := $(PDK_DIR)/libs.ref/sky130_sram_macros/gds
gds: $(BUILD)/final/$(TOP).gds
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb scripts/stream_gds.py
	python3 scripts/stream_gds.py $(BUILD)/final/$(TOP).def $@ --top $(TOP) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach lef,$(wildcard $(BUILD)/kit/*.lef),--lef $(lef)) \
	  --cells $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	  --cells $(SRAM_GDS)/sky130_sram_2kbyte_1rw1r_32x512_8.gds --cells $(SRAM_GDS)/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
	  > $(BUILD)/final/gds.log 2>&1 || { cat $(BUILD)/final/gds.log; rm -f $@; exit 1; }
	@tail -2 $(BUILD)/final/gds.log

final-image: $(BUILD)/final/layout.png
$(BUILD)/final/layout.png: $(BUILD)/final/$(TOP).odb flow/image.tcl
	IMAGE_DEF=$(BUILD)/final/$(TOP).def IMAGE_FILE=$@ IMAGE_WIRES=1 BUILD_DIR=$(BUILD) \
	  $(IMAGE_RUN) flow/image.tcl > $(BUILD)/final/image.log 2>&1

layout: final gds final-image power-sources

# Supply feed points where the chip's met5 straps are assumed to cross the
# block's met4 stripes, for the drop analysis
power-sources: flow/power_sources.toml
flow/power_sources.toml: $(BUILD)/final/$(TOP).odb scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD)/final/$(TOP).def $@ --pitch 200 --offset VDD=100 --offset VSS=200

# Insertion delay and skew of each domain in each mode at the slow corner
# on the extraction of the final DEF, and of tck over the trees that it
# drives in the test modes. Each mode fails where clk_smp passes 3.40 ns or
# clk_core 3.402 ns. The bad runs judge func against a skew limit that no
# tree meets, with the insertion limit lifted so that the skew alone fails
# it, tck over the three trees in shift against a skew limit of 0.1 ns,
# with each tree judged against the usual one, and capture with clk_smp and
# clk_core held to 1.0 ns.
MODES := func shift capture
clock-report: $(BUILD)/final/$(TOP).odb scripts/clock_report.tcl
	@status=0; for mode in $(MODES); do \
	  rm -f $(HANDOFF_SOURCE)/clock_$$mode.rpt; \
	  CLOCK_DB=$(HANDOFF_SOURCE)/$(TOP).odb CLOCK_MODE=$$mode CLOCK_SPEF=$(HANDOFF_SOURCE)/$(TOP)_ss_100C_1v60.spef \
	    CLOCK_REPORT=$(HANDOFF_SOURCE)/clock_$$mode.rpt BUILD_DIR=$(BUILD) $(PNR_RUN) scripts/clock_report.tcl \
	    > $(HANDOFF_SOURCE)/clock_$$mode.log 2>&1 || status=1; \
	  tail -n +2 $(HANDOFF_SOURCE)/clock_$$mode.rpt || status=1; \
	done; exit $$status

clock-report-bad: $(BUILD)/final/$(TOP).odb scripts/clock_report.tcl
	@rm -f $(HANDOFF_SOURCE)/clock_bad.rpt
	@if CLOCK_DB=$(HANDOFF_SOURCE)/$(TOP).odb CLOCK_MODE=func CLOCK_SPEF=$(HANDOFF_SOURCE)/$(TOP)_ss_100C_1v60.spef \
	  CLOCK_INSERTION_MAX=100 CLOCK_SKEW_MAX=0.1 CLOCK_REPORT=$(HANDOFF_SOURCE)/clock_bad.rpt \
	  BUILD_DIR=$(BUILD) $(PNR_RUN) scripts/clock_report.tcl > $(HANDOFF_SOURCE)/clock_bad.log 2>&1; then \
	  cat $(HANDOFF_SOURCE)/clock_bad.rpt; echo "the clock report passed a skew limit of 0.1 ns"; exit 1; \
	elif grep "FAIL limits" $(HANDOFF_SOURCE)/clock_bad.rpt; then \
	  echo "the clock report failed a skew limit of 0.1 ns, as it must"; \
	else tail -5 $(HANDOFF_SOURCE)/clock_bad.log; echo "the clock report stopped without judging the skew"; exit 1; fi
	@rm -f $(HANDOFF_SOURCE)/clock_bad_shift.rpt
	@if CLOCK_DB=$(HANDOFF_SOURCE)/$(TOP).odb CLOCK_MODE=shift CLOCK_SPEF=$(HANDOFF_SOURCE)/$(TOP)_ss_100C_1v60.spef \
	  CLOCK_SHARED_SKEW_MAX=0.1 CLOCK_REPORT=$(HANDOFF_SOURCE)/clock_bad_shift.rpt \
	  BUILD_DIR=$(BUILD) $(PNR_RUN) scripts/clock_report.tcl > $(HANDOFF_SOURCE)/clock_bad_shift.log 2>&1; then \
	  cat $(HANDOFF_SOURCE)/clock_bad_shift.rpt; echo "the clock report passed tck in shift against a skew limit of 0.1 ns"; exit 1; \
	elif grep -E "^shift +tck .*FAIL limits" $(HANDOFF_SOURCE)/clock_bad_shift.rpt; then \
	  echo "the clock report failed tck over all trees in shift against a skew limit of 0.1 ns, as it must"; \
	else tail -5 $(HANDOFF_SOURCE)/clock_bad_shift.log; echo "the clock report did not judge tck over all trees in shift"; exit 1; fi
	@rm -f $(HANDOFF_SOURCE)/clock_bad_domain.rpt
	@if CLOCK_DB=$(HANDOFF_SOURCE)/$(TOP).odb CLOCK_MODE=capture CLOCK_SPEF=$(HANDOFF_SOURCE)/$(TOP)_ss_100C_1v60.spef \
	  CLOCK_DOMAIN_INSERTION_MAX="smp 1.0 core 1.0" CLOCK_REPORT=$(HANDOFF_SOURCE)/clock_bad_domain.rpt \
	  BUILD_DIR=$(BUILD) $(PNR_RUN) scripts/clock_report.tcl > $(HANDOFF_SOURCE)/clock_bad_domain.log 2>&1; then \
	  cat $(HANDOFF_SOURCE)/clock_bad_domain.rpt; echo "the clock report passed clk_smp and clk_core against an insertion limit of 1.0 ns"; exit 1; \
	elif [ "$$(grep -c -E '^capture +(smp|core) .*FAIL insertion over 1.0 ns' $(HANDOFF_SOURCE)/clock_bad_domain.rpt)" = 2 ] \
	  && grep -q -E '^capture +ahb .*PASS' $(HANDOFF_SOURCE)/clock_bad_domain.rpt; then \
	  grep -E "FAIL insertion" $(HANDOFF_SOURCE)/clock_bad_domain.rpt; \
	  echo "the clock report failed clk_smp and clk_core against an insertion limit of 1.0 ns, and only them, as it must"; \
	else tail -5 $(HANDOFF_SOURCE)/clock_bad_domain.log; echo "the clock report did not judge the domains' insertion limits"; exit 1; fi

# The longest signal nets of the final layout with their driver, receivers,
# load and far-end slew at the slow corner, for the run record
long-nets: $(BUILD)/final/$(TOP).odb scripts/long_nets.tcl
	@rm -f $(HANDOFF_SOURCE)/long_nets.rpt
	@LONG_NETS_DB=$(HANDOFF_SOURCE)/$(TOP).odb LONG_NETS_SPEF=$(HANDOFF_SOURCE)/$(TOP)_ss_100C_1v60.spef \
	  LONG_NETS_REPORT=$(HANDOFF_SOURCE)/long_nets.rpt BUILD_DIR=$(BUILD) $(PNR_RUN) scripts/long_nets.tcl \
	  > $(HANDOFF_SOURCE)/long_nets.log 2>&1 || { tail -20 $(HANDOFF_SOURCE)/long_nets.log; echo "long net report failed"; exit 1; }
	@cat $(HANDOFF_SOURCE)/long_nets.rpt

# Clock arrivals of the clock tree stage's estimate against the extraction
# of the final DEF, at every branch driver and the latest sink of each
# domain
clock-estimate: $(BUILD)/final/clock_estimate.rpt
$(BUILD)/final/clock_estimate.rpt: $(BUILD)/cts/$(TOP).odb $(BUILD)/final/$(TOP)_ss_100C_1v60.spef scripts/clock_estimate.tcl
	@rm -f $@
	@ESTIMATE_DB=$(BUILD)/cts/$(TOP).odb ESTIMATE_SPEF=$(BUILD)/final/$(TOP)_ss_100C_1v60.spef ESTIMATE_TABLE=$@ \
	  BUILD_DIR=$(BUILD) $(PNR_RUN) scripts/clock_estimate.tcl > $(BUILD)/final/clock_estimate.log 2>&1 \
	  || { tail -20 $(BUILD)/final/clock_estimate.log; echo "clock estimate comparison failed"; rm -f $@; exit 1; }
	@grep "^clock_estimate: \(insertion\|stage\|values\)" $(BUILD)/final/clock_estimate.log

# Every stage to GDS, then sign-off and the project's own checks on the
# routed netlist. A checks file of the project adds its targets to
# PROJECT_CHECKS. A release runs with SIGNOFF_ARGS=--release, which fails on
# any open item, and make record then writes the run's figures into
# runs/signoff.csv.
PROJECT_CHECKS := clock-report-bad clock-report long-nets check-floorplan check-floorplan-bad
-include scripts/checks.mk
SIGNOFF_ARGS ?=
signoff: layout
	@status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	echo "== own checks on the routed layout"; \
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS) checks checks-bad CHECK_DEPS= HANDOFF_SOURCE=$(BUILD)/final \
	  CHECK_NETLIST=$(BUILD)/final/$(TOP).v CHECK_DEF=$(BUILD)/final/$(TOP).def \
	  CHECK_SPEF=$(BUILD)/final/$(TOP)_ss_100C_1v60.spef || status=1; \
	exit $$status

# The record of figures, from the sign-off run of make signoff
record:
	python3 scripts/record_figures.py $(BUILD)/signoff/full/report.json

# The register places that global placement starts from, written from a
# placed layout and committed (flow/place.tcl)
placement-seed:
	@test -n "$(SEED_DB)" -a -n "$(SEED_SOURCE)" || { echo "placement-seed: give SEED_DB (a placed database) and SEED_SOURCE (where it comes from)"; exit 1; }
	SEED_DB=$(SEED_DB) SEED_FILE=flow/placement_seed.txt SEED_SOURCE="$(SEED_SOURCE)" BUILD_DIR=$(BUILD) $(PNR_RUN) scripts/placement_seed.tcl

# Project checks

BUILD ?= build
TOP ?= kcal
ifndef SIM_RUN
include tools/tools.mk
endif

# The layout under check. For a later stage give its netlist, chain report,
# DEF and parasitics, and an empty CHECK_DEPS. The timed controller runs
# need a routed database beside the DEF.
CHECK_NETLIST ?= $(BUILD)/place/$(TOP).v
CHECK_CHAINS ?= $(BUILD)/place/scan_chains.rpt
CHECK_DEF ?= $(BUILD)/place/$(TOP).def
CHECK_DB ?= $(CHECK_DEF:.def=.odb)
CHECK_SPEF ?=
CHECK_SDC ?= constraints/func.sdc
CHECK_DEPS ?= $(BUILD)/place/$(TOP).odb
CHECK_DIR ?= $(BUILD)/checks
CHECK_DESIGN ?= design.json

# The testbench, the package that its checks import and the test cases
CHECK_BENCH ?= tb
CHECK_PACKAGE ?= $(patsubst ./%,%,$(dir $(CHECK_BENCH))rtl/kcal_pkg.sv)
CHECK_CASES ?= tests/cases

# Open tools
STA_RUN ?= openroad -no_splash -exit
CHECK_TIMEOUT ?= 300

# Kit views
CHECK_PDK := $(if $(PDK_ROOT),$(PDK_ROOT),/opt/pdk)/sky130A/libs.ref/sky130_fd_sc_hd
CHECK_PLATFORM := $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)/platforms/sky130hd
CHECK_LEFS := --lef $(CHECK_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	--lef $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	--lef $(BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef
CHECK_SRAMS := --sram-model $(CHECK_BENCH)/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
	--sram-model $(CHECK_BENCH)/sky130_sram_1kbyte_1rw1r_32x256_8.sv
CHECK_CELLS := --cells $(CHECK_PDK)/verilog/primitives.v --cells $(CHECK_PDK)/verilog/sky130_fd_sc_hd.v
CHECK_GATE_ARGS := $(CHECK_LEFS) $(CHECK_CELLS) $(CHECK_SRAMS) \
	--sim-build "$(SIM_VERILATE)" --sim-options "$(SIM_VERILATE_OPTIONS)" --timeout $(CHECK_TIMEOUT)
CHECK_RTL_ARGS := $(CHECK_CELLS) $(CHECK_SRAMS) --sim-run "$(SIM_RUN)" --timeout $(CHECK_TIMEOUT)
CHECK_TIMED_ARGS := --sim-timed "$(SIM_SDF_RUN)" --sim-annotated "$(SIM_SDF_APPLIED)"
TEST_MODE_ARGS := $(CHECK_LEFS) $(CHECK_CELLS) $(CHECK_SRAMS) $(CHECK_TIMED_ARGS) \
	--bench $(CHECK_BENCH)/kcal_tb.sv --timeout $(CHECK_TIMEOUT)

# The overrun run takes about three minutes without delays
OVERRUN_TIMEOUT ?= 900
OVERRUN_ARGS := --bench $(CHECK_BENCH) --package $(CHECK_PACKAGE) --cases $(CHECK_CASES) \
	$(CHECK_LEFS) $(CHECK_CELLS) $(CHECK_SRAMS) --sim-build "$(SIM_VERILATE)" --sim-options "$(SIM_VERILATE_OPTIONS)" \
	--timeout $(OVERRUN_TIMEOUT)

# Delays of the routed layout at the slow and fast corners, from the
# parasitics that sign-off extracts beside its DEF
CHECK_CORNERS := ss ff
CHECK_SDF := $(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/sdf/$(TOP)_$(corner).sdf)
CHECK_SPEF_DIR ?= $(patsubst %/,%,$(dir $(CHECK_DEF)))
CHECK_SPEF_ss := $(CHECK_SPEF_DIR)/$(TOP)_ss_100C_1v60.spef
CHECK_SPEF_ff := $(CHECK_SPEF_DIR)/$(TOP)_ff_n40C_1v95.spef

# Run the crossing script on one DEF and SDC: $(call crossing_run,DEF,SDC,REPORT)
crossing_run = CROSSING_DEF=$(1) CROSSING_SDC=$(2) CROSSING_SPEF=$(CHECK_SPEF) CROSSING_REPORT=$(3) \
	CROSSING_RESETS="smp_rst_n core_rst_n ahb_hresetn" \
	BUILD_DIR=$(BUILD) timeout $(CHECK_TIMEOUT) $(STA_RUN) scripts/crossing_bounds.tcl

.PHONY: checks check-scan check-occ check-occ-delays check-test-mode check-overrun check-reset check-crossings \
	check-spares check-spares-bad check-tie-nets check-tie-nets-bad checks-bad power-report power-report-bad

checks: check-scan check-occ check-occ-delays check-test-mode check-overrun check-reset check-crossings check-spares

SPARE_PREFIX := $(shell sed -n 's/^set SPARE_PREFIX //p' flow/settings.tcl)

check-scan: $(CHECK_DEPS)
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) $(CHECK_GATE_ARGS) \
	  --spare-prefix $(SPARE_PREFIX) --build $(CHECK_DIR)/scan

check-occ: $(CHECK_DEPS)
	python3 scripts/occ_capture.py $(CHECK_NETLIST) $(CHECK_GATE_ARGS) --build $(CHECK_DIR)/occ

define sdf_corner
$(CHECK_DIR)/sdf/$(TOP)_$(1).sdf: $(CHECK_DB) $(CHECK_SPEF_$(1)) scripts/write_sdf.tcl constraints/clocks.sdc
	@mkdir -p $$(@D)
	@SDF_DB=$(CHECK_DB) SDF_CORNER=$(1) SDF_SPEF=$(CHECK_SPEF_$(1)) SDF_DIR=$$(@D) BUILD_DIR=$(BUILD) \
	  $(PNR_RUN) scripts/write_sdf.tcl > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; rm -f $$@; exit 1; }
	@grep "^sdf:" $$(@D)/$(1).log
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call sdf_corner,$(corner))))

check-occ-delays: $(CHECK_SDF)
	@status=0; for corner in $(CHECK_CORNERS); do \
	  echo "== clock controllers with the $$corner delays"; \
	  python3 scripts/occ_capture.py $(CHECK_NETLIST) $(CHECK_GATE_ARGS) $(CHECK_TIMED_ARGS) \
	    --sdf $(CHECK_DIR)/sdf/$(TOP)_$$corner.sdf --build $(CHECK_DIR)/occ_$$corner || status=1; \
	done; exit $$status

# Enter and leave test mode under the tester's rule, every clock stopped
# low around each change of test_mode, with the delays at both corners
check-test-mode: $(CHECK_SDF)
	@status=0; for corner in $(CHECK_CORNERS); do \
	  echo "== test mode entry and exit with the $$corner delays"; \
	  python3 scripts/occ_test_mode.py $(CHECK_NETLIST) $(TEST_MODE_ARGS) \
	    --sdf $(CHECK_DIR)/sdf/$(TOP)_$$corner.sdf --build $(CHECK_DIR)/test_mode_$$corner || status=1; \
	done; exit $$status

# The testbench's overrun run on the netlist, with IRQ_STATUS checked at the
# register
check-overrun: $(CHECK_DEPS)
	python3 scripts/overrun_gate.py $(CHECK_NETLIST) $(OVERRUN_ARGS) --build $(CHECK_DIR)/overrun

check-reset:
	python3 scripts/reset_xcheck.py $(CHECK_RTL_ARGS) --design $(CHECK_DESIGN) --build $(CHECK_DIR)/reset

check-crossings: $(CHECK_DEPS)
	@mkdir -p $(CHECK_DIR)
	$(call crossing_run,$(CHECK_DEF),$(CHECK_SDC),$(CHECK_DIR)/crossings.rpt)

# Spare cell groups, as a table for the run record. On the layout of a
# metal-only ECO, SPARES_USED names the spares that it connected.
SPARES_USED ?=
SPARE_CASES := tests/cases/spares
check-spares: $(CHECK_DEPS)
	python3 scripts/spare_table.py $(CHECK_DEF) --settings flow/settings.tcl $(if $(SPARES_USED),--used $(SPARES_USED))
	@echo "== the used-spare rule on a small ECO"
	python3 scripts/spare_table.py $(SPARE_CASES)/eco_used.def --settings flow/settings.tcl --used $(SPARE_CASES)/used.txt

# Run one check on a bad input: it must fail, and on the fault put in
# $(call expect_failure,NAME,COMMAND,PATTERN)
define expect_failure
	@echo "== $(1) on a bad input"
	@if $(2) > $(CHECK_DIR)/bad/$(1).log 2>&1; then \
	  tail -20 $(CHECK_DIR)/bad/$(1).log; echo "$(1) passed a bad input"; exit 1; \
	elif ! grep -E -q '$(3)' $(CHECK_DIR)/bad/$(1).log; then \
	  tail -20 $(CHECK_DIR)/bad/$(1).log; echo "$(1) failed, but not on the fault put in"; exit 1; \
	else \
	  grep -E '$(3)' $(CHECK_DIR)/bad/$(1).log | head -4; echo "$(1) failed the bad input, as it must"; \
	fi
endef

# Bad inputs made from the good ones, and the check runs on them
CHECK_BAD := $(CHECK_DIR)/bad
BAD_SCAN = python3 scripts/scan_shift.py $(CHECK_BAD)/chain_break.v --chains $(CHECK_CHAINS) \
	$(CHECK_GATE_ARGS) --build $(CHECK_BAD)/scan
BAD_OCC = python3 scripts/occ_capture.py $(CHECK_BAD)/gate_forced.v $(CHECK_GATE_ARGS) --build $(CHECK_BAD)/occ
BAD_OCC_TIMED = python3 scripts/occ_capture.py $(CHECK_BAD)/gate_forced.v $(CHECK_GATE_ARGS) $(CHECK_TIMED_ARGS) \
	--sdf $(CHECK_DIR)/sdf/$(TOP)_$(1).sdf --build $(CHECK_BAD)/occ_$(1)
BAD_BANK = python3 scripts/occ_capture.py $(CHECK_BAD)/bank_open.v $(CHECK_GATE_ARGS) --build $(CHECK_BAD)/bank
BAD_BANK_TIMED = python3 scripts/occ_capture.py $(CHECK_BAD)/bank_open.v $(CHECK_GATE_ARGS) $(CHECK_TIMED_ARGS) \
	--sdf $(CHECK_DIR)/sdf/$(TOP)_$(1).sdf --build $(CHECK_BAD)/bank_$(1)
BAD_TEST_MODE = python3 scripts/occ_test_mode.py $(CHECK_NETLIST) $(TEST_MODE_ARGS) --break-rule $(2) \
	--sdf $(CHECK_DIR)/sdf/$(TOP)_$(1).sdf --build $(CHECK_BAD)/test_mode_$(2)_$(1)
BAD_OVERRUN = python3 scripts/overrun_gate.py $(CHECK_BAD)/w1c_clear_wins.v $(OVERRUN_ARGS) --build $(CHECK_BAD)/overrun
BAD_RESET = python3 scripts/reset_xcheck.py $(CHECK_RTL_ARGS) \
	--replace rtl/kcal_map_port.sv=$(CHECK_BAD)/kcal_map_port.sv --build $(CHECK_BAD)/reset
BAD_SPARES = python3 scripts/spare_table.py $(SPARE_CASES)/$(1).def --settings flow/settings.tcl \
	$(if $(2),--used $(SPARE_CASES)/$(2).txt)
BAD_CROSSINGS = $(call crossing_run,$(CHECK_DEF),$(CHECK_BAD)/constraints/$(notdir $(CHECK_SDC)),$(CHECK_BAD)/crossings.rpt)

checks-bad: $(CHECK_DEPS) $(CHECK_SDF) check-spares-bad
	@mkdir -p $(CHECK_BAD)
	@python3 scripts/bad_inputs.py chain $(CHECK_NETLIST) $(CHECK_BAD)/chain_break.v $(CHECK_LEFS) --chain 3
	$(call expect_failure,scan,$(BAD_SCAN),^FAIL chain 3[ :])
	@python3 scripts/bad_inputs.py gate $(CHECK_NETLIST) $(CHECK_BAD)/gate_forced.v --controller u_occ_core
	$(call expect_failure,occ,$(BAD_OCC),^FAIL clk_core root)
	$(call expect_failure,occ_ss,$(call BAD_OCC_TIMED,ss),^FAIL clk_core root)
	$(call expect_failure,occ_ff,$(call BAD_OCC_TIMED,ff),^FAIL clk_core root)
	@python3 scripts/bad_inputs.py bank $(CHECK_NETLIST) $(CHECK_BAD)/bank_open.v $(CHECK_LEFS) --controller u_occ_core
	$(call expect_failure,occ_bank,$(BAD_BANK),^FAIL clk_core gated flop with the enable at 0)
	$(call expect_failure,occ_bank_ss,$(call BAD_BANK_TIMED,ss),^FAIL clk_core gated flop with the enable at 0)
	$(call expect_failure,occ_bank_ff,$(call BAD_BANK_TIMED,ff),^FAIL clk_core gated flop with the enable at 0)
	$(call expect_failure,test_mode_clocks_ss,$(call BAD_TEST_MODE,ss,clocks),^FAIL timing check .* at clock gate u_occ_)
	$(call expect_failure,test_mode_clocks_ff,$(call BAD_TEST_MODE,ff,clocks),^FAIL timing check .* at clock gate u_occ_)
	$(call expect_failure,test_mode_gap_ss,$(call BAD_TEST_MODE,ss,gap),^FAIL timing check .* at clock gate u_occ_)
	$(call expect_failure,test_mode_shift_ss,$(call BAD_TEST_MODE,ss,shift),^FAIL clk_core root saw a runt)
	$(call expect_failure,test_mode_shift_ff,$(call BAD_TEST_MODE,ff,shift),^FAIL clk_core root saw a runt)
	@python3 scripts/bad_inputs.py w1c $(CHECK_NETLIST) $(CHECK_BAD)/w1c_clear_wins.v
	$(call expect_failure,overrun,$(BAD_OVERRUN),Assertion failed in kcal_tb.dut.u_irq_check: IRQ_STATUS)
	@python3 scripts/bad_inputs.py reset rtl/kcal_map_port.sv $(CHECK_BAD)/kcal_map_port.sv --register map_ready
	$(call expect_failure,reset,$(BAD_RESET),^FAIL map_ready)
	@python3 scripts/bad_inputs.py bound constraints $(CHECK_BAD)/constraints --pattern u_result_chan.u_request_sync.stage1
	$(call expect_failure,crossings,$(BAD_CROSSINGS),u_result_chan.u_request_sync.stage1.* has no bound)

# The spare cases need no layout. In the delay-tied case the tie is reached
# only through the hold delay cells ahead of the scan input.
DELAY_TIED_FAULT := ^FAIL spare_b_core_1_sdfrtp_2 is not stitched: SCD is on spare_b_core_1_tie LO
check-spares-bad:
	@mkdir -p $(CHECK_BAD)
	$(call expect_failure,spares,$(call BAD_SPARES,missing_group),^FAIL spare_b_core_2 missing)
	$(call expect_failure,spares_unstitched,$(call BAD_SPARES,unstitched),^FAIL spare_east_core_1_sdfrtp_1 is not stitched)
	$(call expect_failure,spares_delay_tied,$(call BAD_SPARES,delay_tied),$(DELAY_TIED_FAULT))
	$(call expect_failure,spares_unlisted,$(call BAD_SPARES,eco_used,used_unlisted),^FAIL spare_a_ahb_1_inv_2 is used but not listed)
	$(call expect_failure,spares_tied,$(call BAD_SPARES,eco_used,used_tied),^FAIL spare_a_ahb_1_or2_1 is listed as used but still tied)
	$(call expect_failure,spares_flop_tied,$(call BAD_SPARES,eco_used,used_flop_tied),^FAIL spare_a_ahb_1_sdfrtp_2 is listed as used but still tied)
	$(call expect_failure,spares_off_chain,$(call BAD_SPARES,eco_off_chain,used),^FAIL spare_a_ahb_1_sdfrtp_1 is not stitched)

# Power of a sign-off run by group, clock domain and unit, from its power
# table, activity and routed netlist. The report fails above release 1.5's
# aim on the workload, which no later layout may pass.
POWER_MAX_MW := 110
POWER_RUN ?= $(BUILD)/signoff/full
POWER_REPORT ?= $(BUILD)/power/power_report.rst
POWER_SRAM_LEF := $(dir $(CHECK_PDK))sky130_sram_macros/lef
POWER_ARGS := --lef $(CHECK_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	--lef $(POWER_SRAM_LEF)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	--lef $(POWER_SRAM_LEF)/sky130_sram_1kbyte_1rw1r_32x256_8.lef --spare-prefix $(SPARE_PREFIX)
PROJECT_CHECKS += power-report power-report-bad

power-report:
	python3 scripts/power_report.py $(POWER_RUN) $(POWER_ARGS) --total-max $(POWER_MAX_MW) --out $(POWER_REPORT)

# A run whose power table holds a cell that drives nothing and is driven by
# nothing, and the same run without that cell against a limit of 0.1 mW
BAD_POWER = python3 scripts/power_report.py $(CHECK_BAD)/power_case $(POWER_ARGS) --total-max $(POWER_MAX_MW) \
	--out $(CHECK_BAD)/power_report.rst
BAD_POWER_LIMIT = python3 scripts/power_report.py $(CHECK_BAD)/power_limit_case $(POWER_ARGS) --total-max 0.1 \
	--out $(CHECK_BAD)/power_limit_report.rst
power-report-bad:
	@mkdir -p $(CHECK_BAD)
	@python3 tests/cases/power/make_case.py $(CHECK_BAD)/power_case
	$(call expect_failure,power,$(BAD_POWER),^FAIL _00004_ .*cannot be placed in a row)
	@python3 tests/cases/power/make_case.py $(CHECK_BAD)/power_limit_case --sound
	$(call expect_failure,power_limit,$(BAD_POWER_LIMIT),^FAIL power: 0.455 mW on the workload, over the limit of 0.1 mW)
# Nets driven by tie cells on the routed layout, each held to TIE_NET_MAX um
# of wire, and once on a case with a long and an unrouted tie net
TIE_NET_MAX ?= 100
TIE_NETS_DEF ?= $(BUILD)/final/$(TOP).def
TIE_NET_CASE := tests/cases/tie_nets/long_tie.def
tie_nets_run = TIE_NETS_DEF=$(1) TIE_NETS_REPORT=$(2) TIE_NET_MAX=$(TIE_NET_MAX) BUILD_DIR=$(BUILD) \
	$(PNR_RUN) scripts/tie_nets.tcl
PROJECT_CHECKS += check-tie-nets check-tie-nets-bad

check-tie-nets: $(TIE_NETS_DEF) $(BUILD)/kit/views.sha
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/tie_nets.rpt
	@$(call tie_nets_run,$(TIE_NETS_DEF),$(CHECK_DIR)/tie_nets.rpt) > $(CHECK_DIR)/tie_nets.log 2>&1; status=$$?; \
	grep -E "^(tie_nets|FAIL)" $(CHECK_DIR)/tie_nets.log; head -6 $(CHECK_DIR)/tie_nets.rpt || status=1; exit $$status

check-tie-nets-bad: $(BUILD)/kit/views.sha
	@mkdir -p $(CHECK_BAD)
	$(call expect_failure,tie_nets,$(call tie_nets_run,$(TIE_NET_CASE),$(CHECK_BAD)/tie_nets.rpt),^FAIL tie net far_low .*420.0 um)

# Flow settings

# Design and kit
set DESIGN_NAME kcal
set BUILD_DIR build
if {[info exists ::env(BUILD_DIR)]} {
  set BUILD_DIR $::env(BUILD_DIR)
}
set PDK_DIR /opt/pdk/sky130A
if {[info exists ::env(PDK_ROOT)]} {
  set PDK_DIR $::env(PDK_ROOT)/sky130A
}
set PLATFORM_DIR /opt/orfs/flow/platforms/sky130hd
if {[info exists ::env(FLOW_HOME)]} {
  set PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd
}
set KIT_DIR $BUILD_DIR/kit

set TECH_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef
set SC_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef
set ADDITIONAL_LEFS [list \
  $KIT_DIR/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $KIT_DIR/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
set LIB_FILES [list \
  $PDK_DIR/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $KIT_DIR/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $KIT_DIR/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set FAST_LIB_FILES [list \
  $PDK_DIR/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $KIT_DIR/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $KIT_DIR/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set SDC_FILE constraints/func.sdc
set RC_FILE $PLATFORM_DIR/setRC.tcl
set DONT_USE_CELLS {
  *__probe_p_* *__probec_p_* *__lpflow_* *__dlygate* *__dlymetal*
  *__dfbb* *__dfrbp* *__dfsbp* *__dfxbp* *__dfrtn* *__edf* *__sedf*
  *__sdfbb* *__sdfrbp* *__sdfsbp* *__sdfxbp* *__sdfrtn*
  *__dlx* *__dlr* *__dlclkp* *__einv* *__ebuf*
}

# Floorplan
set PLACE_SITE unithd
set CORE_UTILIZATION 45
set CORE_ASPECT_RATIO 1.6
# Outline frozen with the RTL, from the synthesized netlist at 45% and 1.6:1
set DIE_AREA {0 0 2420.98 1523.2}
set CORE_AREA {20.24 10.88 2400.74 1498.72}
set MACRO_PLACE_HALO {20 20}
set MIN_ROW_WIDTH 14.0
set MACRO_ROUTE_GRID 6.9
set MACRO_TOP_OFFSET 0.8
set CHANNEL_A_SHARE 300
set CHANNEL_B_SHARE 220
set CHANNEL_E_WIDTH 20
# Shift the basis column by half a met4 pitch, so that a met4 track passes
# through 62 of the 108 met4 pins of the 256x32 macro rather than 37
set BASIS_TRACK_SHIFT 0.46
set BASIS_TOP_GAP 40
set BASIS_GAP 60
set PHASE_TOP_GAP 30
# The port-0 gap carries the shared write bus of the two macros and the
# core's readback and register channels, which cross the phase column at
# its height. At 31 um its west mouth went a few tracks over the adjusted
# route capacity, so it takes 6 um from the read gap, whose capture rows
# still clear each other.
set PHASE_GAPS {41 37}
set PHASE_PASSAGE_MIN 130
set EAST_BOTTOM_GAP 40
set EAST_TOP_GAP 40
set MAP_GAP 100
set GAP_BLOCKAGE_MAX 110
set GAP_MAX_DENSITY 30
set MOUTH_DEPTH 80
set MOUTH_MAX_DENSITY 25
set CHANNEL_A_NORTH_BLOCKAGE {200 60}
set CHANNEL_B_SOUTH_BLOCKAGE {200 60}
set BASIS_ORIENTATIONS {R0 MX R0}
set PHASE_ORIENTATIONS {R0 MX R0 MX}
set MAP_ORIENTATIONS {R0 MX}
set PIN_SIDES {
  left {clk_smp clk_core hclk tck smp_rst_n core_rst_n adc_*}
  right {map_*}
  top {ahb_*}
  bottom {test_mode scan_en scan_in* scan_out*}
}
set PLACED_UTILIZATION_MAX 70
set IO_PLACER_H met3
set IO_PLACER_V met2
set PIN_TABLE doc/pins.rst
set PIN_SIZES {met2 {0.14 0.49} met3 {0.8 0.3}}

# Power grid
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set TAPCELL_DISTANCE 14
# Rows come within this of a macro's port edge, beyond the ring bars
set GAP_ROW_KEEPOUT 16
# Cells that global placement may have put between a macro's read pin and
# its capture register, and whether each inverts
set READ_CHAIN_CELLS {__(?:clk)?(buf|inv)_\d+$}
set PDN_RAIL_WIDTH 0.48
set PDN_STRAP_LAYER met4
set PDN_STRAP_WIDTH 1.6
set PDN_STRAP_PITCH 27.14
set PDN_STRAP_OFFSET 13.57
set SRAM_BAR_WIDTH 1.6
set SRAM_BAR_REACH 30
set SRAM_STRAP_GAP 3.0
set SRAM_BAR_OFFSET_VSS 5.0
set SRAM_BAR_OFFSET_VDD 8.0

# Scan
set SCAN_CHAIN_COUNT 8
set SCAN_SKIP_PATTERN {^u_occ_}
set SCAN_OUT_GATE sky130_fd_sc_hd__and2_1
set SCAN_ROOT_PATTERN {^u_(?:occ_)?(smp|core|ahb)(?:_root_mux|\.u_root_mux)\.u_cell$}
set SCAN_FIRST_STAGE_PATTERN {(^|\.)stage1(\\|\[|\$|$)}
set SCAN_BAND_HEIGHT 40

# Placement
set PLACE_DENSITY 0.50
set PLACEMENT_SEED flow/placement_seed.txt
# Seed 2 overflowed the gap between the second and third phase macros by
# 114 tracks once the ports were buffered. With the clock gates, timing-
# driven placement alone left 7 tracks over in channel B and the gap between
# the second and third phase macros; swelling the cells where the routes
# crowd cleared them (runs/gating-2).
set GLOBAL_PLACEMENT_ARGS {-random_seed 3 -routability_driven}
set PLACE_REPAIR_TIMING 1
set CLOCK_CONTROL_PATTERN {^u_occ_(smp|core)\.}
set CLOCK_CONTROL_PINS {clk_smp clk_core tck}
set CLOCK_CONTROL_WIDTH 60
set CLOCK_CONTROL_DENSITY 0.3
set FEED_PINS {^(din0|addr0|wmask0)\[}
set FEED_BUFFER sky130_fd_sc_hd__buf_16
set FEED_OFFSET 10
# Each constant input gets a tie cell of its own. Placed a few microns off
# the load, ties are no longer merged by later repairs.
set TIE_CELL sky130_fd_sc_hd__conb_1
set TIE_SEPARATION 4
# A tie row in a gap without rows stands this far clear of both macro faces
# (the ring bars reach 9.6 um), and reaches this far beyond the outer tied
# pins
set TIE_ROW_CLEARANCE 12
set TIE_ROW_MARGIN 10
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
set MIN_CLK_ROUTING_LAYER met3
set TIMING_NAMED_PATHS {
  unwrap_accumulator u_smp.u_unwrap.accumulator* u_smp.u_unwrap.accumulator*
  walker u_core.u_walker.* u_core.u_walker.*
  forward_differences u_core.u_*fdiff.* u_core.u_*fdiff.*
  sram_read g_*.u_macro *
  map_port_select g_map*.u_macro u_core.u_map_port.*
}

# Clock trees
set CLOCK_ROOT_PINS {
  smp u_occ_smp.u_root_mux.u_cell/X
  core u_occ_core.u_root_mux.u_cell/X
  ahb u_ahb_root_mux.u_cell/X
}
set CLOCK_PORT_BUFFER sky130_fd_sc_hd__clkbuf_16
set CLOCK_ROOT_CELLS {
  u_occ_*.u_gate.u_cell 4
  u_occ_*.u_root_mux.u_cell 8
  u_ahb_root_mux.u_cell 8
}
set TCK_MATCH_CELL sky130_fd_sc_hd__clkbuf_2
set ROOT_INVERTER sky130_fd_sc_hd__clkinv_16
set TRUNK_CELL sky130_fd_sc_hd__clkinv_16
set TRUNK_SPAN 1600
set ROOT_SPAN 30
set TRUNK_PATH_Y 60
set SPINE_REACH 250
set LANE_REACH 300
set BRANCH_CELL sky130_fd_sc_hd__clkbuf_16
set GATE_BRANCH_INVERTER sky130_fd_sc_hd__clkinv_4
set BRANCH_LEAVES 8
set BRANCH_REACH 350
set SEGMENT_BRANCHES 12
set FEED_LANES 4
# A lane that runs farther than this from its channel's foot (up the
# channel and along its gap) has a feeder of its own, one of the tooth's
# feeders. Only clk_core's lane to the north-east corner does (2,210 um);
# with a shared feeder it carried the latest sinks of all trees, and every
# other tree is padded to the latest.
set LONE_LANE_RUN 2100
set LEAF_INVERTER sky130_fd_sc_hd__clkinv_8
set CLOCK_GATE_MASTER {__sdlclkp_\d+$}
set GATE_CELL sky130_fd_sc_hd__sdlclkp_4
# A gate copy drives its cluster itself, and its drive sets the slew at
# the sinks: 14 sinks within 120 um reached 384 ps at ss and 231 ps at tt
# against the 150 ps limit, 8 sinks 176 ps at ss (runs/gating-2). Copies of
# 6 sinks within 90 um added 19 full global-route edges and left a track over
set GATE_SINKS 8
set GATE_REACH 90
set GATE_BRANCH_GATES 4
set GATE_BRANCH_REACH 200
set LEAF_BUFFER sky130_fd_sc_hd__clkbuf_8
set LEAF_SINKS 14
set LEAF_REACH 120
set PAD_ROUNDS 6
set PAD_BELOW_LATEST 0.25
set PAD_ROOM_MARGIN 0.15
set DOMAIN_MATCH 0.1
set PAD_CELLS {
  1.0 sky130_fd_sc_hd__clkdlybuf4s50_2
  0.58 sky130_fd_sc_hd__clkdlybuf4s25_2
  0.42 sky130_fd_sc_hd__clkdlybuf4s15_2
  0.22 sky130_fd_sc_hd__clkbuf_2
}
# Delay cells of the clock trim ahead of a branch driver, by nominal delay.
# A clkbuf_1 gives the most delay for its power (3.7 uW against 4.2 uW for a
# clkbuf_2 on the workload); a clkbuf_2 takes a shortfall too small for it.
set TRIM_PAD_CELLS {
  1.0 sky130_fd_sc_hd__clkdlybuf4s50_2
  0.58 sky130_fd_sc_hd__clkdlybuf4s25_2
  0.42 sky130_fd_sc_hd__clkdlybuf4s15_2
  0.25 sky130_fd_sc_hd__clkbuf_1
  0.22 sky130_fd_sc_hd__clkbuf_2
}
set TRIM_ROUNDS 3
set TRIM_BELOW_LATEST 0.08
set TRIM_PAD_FACTOR 1.25
# A pad that the legalizer puts this far from its branch driver adds at
# most about 8 fF of wire, a few ps that the next stage's extraction times;
# the seeded placement of release 1.6 left the nearest free site 26 um away
set TRIM_MOVE_MAX 40
# Smaller branch drivers that the clock trim tries, in order, before any
# delay cell, and the slew at the slow corner that a resized branch driver
# may leave at its leaves and gate copies
set BRANCH_SMALLER_CELLS {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set BRANCH_SLEW_MAX 0.20
# Leaves still early after the branch padding, against the latest sink of
# all domains, and the room a padded leaf keeps under that latest. With
# 0.42 ns, tck over the trees in shift ended at 0.460 ns after the routed
# repair
set LEAF_TRIM_BELOW 0.40
set LEAF_TRIM_MARGIN 0.03
# Smaller leaf drivers that the clock trim tries before a delay cell, and
# the slew at the slow corner that a resized leaf driver may leave at its
# registers
set LEAF_SMALLER_CELLS {
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
}
set LEAF_SLEW_MAX 0.20
# Delay cells for tck's branches into the root muxes, and how far a padded
# tree's latest sink may pass the latest of all
set TCK_BALANCE_CELLS {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_1
}
set TCK_LATEST_RISE 0.05
# Skew that the routed repair holds each domain to in func, and tck to over
# the three trees in shift, on the extraction of each of its first rounds,
# by padding early leaves (flow/tck_balance.tcl). The skews must not pass
# release 1.6's, which were 0.383 ns in clk_smp, 0.372 ns in clk_core and
# 0.405 ns for tck over the trees; the trim's own estimate, which times its
# new cells without wires, left them up to 0.036 ns over that.
set SKEW_SCENE slow
set SKEW_GOAL 0.35
set TCK_SKEW_GOAL 0.385
set SKEW_PAD_MARGIN 0.03
# Sign-off's extraction read slews up to 3% above the flow's on the routed
# wires, so repairs aim 10% under the slew and capacitance limits
set DESIGN_REPAIR_MARGINS {-slew_margin 10 -cap_margin 10}
# A net that crosses a macro column is routed round it, up to twice its
# straight length, and once routed the repair no longer cuts it: a 750 um
# test-mode net, routed over 1.6 mm through the phase column's passage, kept
# 1.07 ns of slew through every ECO round. Nets are therefore cut at 600 um
# before routing.
set MAX_WIRE_LENGTH 600
set HOLD_MARGIN 0.1
# Setup is repaired with 0.9 ns in hand at placement and after the clock
# tree, since the routed wires and the ECO's slew repairs took up to 0.5 ns
# of it on the slow corner, and the release aims at 0.8 ns
set SETUP_MARGIN 0.9

# Route
set ROUTING_LAYER_ADJUSTMENTS {met1 0.15 met2 0.2 met3 0 met4 0}
set GLOBAL_ROUTE_ARGS {-critical_nets_percentage 0}
# The report counts usage over the adjusted capacity, which holds back 15
# and 20% of met1 and met2 for pin access
set GLOBAL_ROUTE_OVERFLOW_MAX 0
set ANTENNA_DIODE sky130_fd_sc_hd__diode_2
set ANTENNA_MARGIN 30
set ANTENNA_ROUNDS 6
set FILL_CELLS {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Extraction and routed repair
# Every routed stage is timed on OpenROAD's extraction of its DEF with the
# PDK's sign-off rules of each corner and sign-off's cut resistance (ohms a
# cut), exactly as sign-off extracts the final layout
set EXTRACTION_RULES_DIR $PDK_DIR/libs.tech/openlane
set EXTRACTION_CORNERS {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set EXTRACTION_RULES $EXTRACTION_RULES_DIR/rules.openrcx.sky130A.max.calibre
set VIA_RESISTANCE {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
# The ECO judges setup at zero and the limits as they stand, on that
# extraction, and repairs setup towards a goal of 1.05 ns and hold towards
# 0.115 ns in its first four rounds, since no layout may pass below release
# 1.6's +1.032 ns and +0.110 ns on sign-off's own timer. Hold must keep a
# floor, because on the same SPEF the router read hold at ff_n40C_1v95 3 ps
# above sign-off's timer. The repairs aim
# above these because the nets that they change are timed on global-route
# estimates until the next round extracts them: with placement estimates,
# slews of 1.05 to 1.20 ns against the 1.0 ns limit were left at the far
# end of the repaired long nets.
set ECO_ROUNDS 6
set ECO_HOLD_FLOOR 0.01
set ECO_SETUP_MARGIN 1.06
set ECO_SETUP_GOAL 1.05
set ECO_SETUP_ROUNDS 4
set ECO_HOLD_MARGIN 0.12
set ECO_HOLD_GOAL 0.115
# The repairs aim 20% under the slew and load limits, since the nets that
# they add are timed on global routes, and those of release 1.2 came out of
# detailed routing up to 0.4 ns slower than estimated. Long nets are cut at
# the same length as before routing, so that the repair puts repeaters
# along them instead of a strong driver into a weak receiver.
set ECO_DESIGN_ARGS [list -slew_margin 20 -cap_margin 20 -max_wire_length $MAX_WIRE_LENGTH]

# Wire values proposed for the placement estimates, in pF and kohm per um,
# over the platform's. They were fitted to OpenROAD's extraction of a routed
# layout at ss_100C_1v60: signal nets by the ratio of all extracted to all
# estimated totals, and met3 and met4, which price the clock trunk and
# branch nets, by the late clock arrival at every branch driver and at the
# latest sink of each domain. There they read the arrivals 0 ps early on
# the mean, between 54 ps early and 50 ps late, where the router's forecast
# from the rules file reads them 58 ps early on the mean and up to 208 ps
# early. The stages still estimate by that forecast (estimate_rules), and
# scripts/clock_estimate.tcl compares both with the routed arrivals.
set ESTIMATE_SIGNAL_RC {2.027e-4 1.290e-3}
set ESTIMATE_LAYER_RC {
  met3 {1.946e-4 4.527e-4}
  met4 {1.904e-4 2.892e-4}
}

# Spare cells
set SPARE_PREFIX spare
set SPARE_TIE sky130_fd_sc_hd__conb_1
set SPARE_CELLS {
  sky130_fd_sc_hd__nand2_2 2
  sky130_fd_sc_hd__nor2_2 2
  sky130_fd_sc_hd__and2_2 1
  sky130_fd_sc_hd__or2_2 1
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__xor2_1 1
  sky130_fd_sc_hd__a21oi_2 1
  sky130_fd_sc_hd__a22o_2 1
  sky130_fd_sc_hd__mux2_2 1
  sky130_fd_sc_hd__buf_4 1
  sky130_fd_sc_hd__sdfrtp_1 2
}
# Registers that a group takes where its region holds none of its domain's
set SPARE_NEAREST 64
# Groups by region and domain, as region, domain and count
set SPARE_GROUPS {
  corner smp 1
  a smp 3
  a ahb 2
  a core 1
  b core 3
  b smp 1
  east core 2
}

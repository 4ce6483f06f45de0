# Synthesis of kcal

lassign $argv out_dir kit_dir sdc_file
set rtl_files [lrange $argv 3 end]
set pdk_dir [file join $::env(PDK_ROOT) sky130A]
if {[info exists ::env(PDK)]} {
  set pdk_dir [file join $::env(PDK_ROOT) $::env(PDK)]
}
set cell_dir $pdk_dir/libs.ref/sky130_fd_sc_hd
file mkdir $out_dir

set_thread_count 4

# Read the slow corner, the SRAM views last
read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_dir/lef/sky130_fd_sc_hd.lef

# Keep to flops that have a mux-D scan twin, and to plain logic
set_dont_use {
  *__probe_p_* *__probec_p_* *__lpflow_* *__dlygate* *__dlymetal*
  *__dfbb* *__dfrbp* *__dfsbp* *__dfxbp* *__dfrtn* *__edf* *__sdf* *__sedf*
  *__dlx* *__dlr* *__dlclkp* *__einv* *__ebuf*
}

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top kcal {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/kcal.v

# LIBRARIES
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lib $::env(MACRO_LIB_SLOW) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}

# DESIGN
set rtl_options {}
foreach block $::env(HARD_BLOCKS) {
  lappend rtl_options -blackbox $block
}
read_rtl -top $::env(DESIGN) {*}$rtl_options {*}$::env(RTL_FILES)

# SETTINGS
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# BUILD
synthesize -stages $::env(RESULTS)/stages

report_results > $::env(REPORTS)/synth_results.txt
report_estimate -path_count 4 > $::env(REPORTS)/synth_estimate.txt
report_cell_usage > $::env(REPORTS)/synth_cells.txt
write_netlist $::env(RESULTS)/1_synth.v

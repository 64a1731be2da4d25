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
# As in synth.tcl, but every module is kept with optimization across its
# borders. The cells should then be those of the flat run under other names,
# which the count script checks before it counts.
set_keep_hierarchy -all -across
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# BUILD
synthesize
report_results > $::env(UNITS_DIR)/synth_results.txt
write_netlist -flat -paths $::env(UNITS_DIR)/1_synth_units.v

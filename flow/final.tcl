source flow/kit.tcl
set ::clock_tree_built 1
read_db $::env(RESULTS)/5_3_fill.odb
save_stage 6_final

# PARASITICS
# Extraction comes after the database and DEF are written, since it drops the router's patches. The kit
# has one set of rules, so both corners read the same file.
source $::env(RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/6_final.spef
read_spef $::env(RESULTS)/6_final.spef
read_sdc $::env(SDC_FILE)

# REPORTS
report_stage 6_final
report_design_area

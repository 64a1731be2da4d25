source flow/kit.tcl
read_db $::env(RESULTS)/6_final.odb

# EXTRACTION
source $::env(RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)

source flow/kit.tcl
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(SPEF_FILE)

# TIMING MODEL
# The constraints are the flow's, expanded and without driving cells, with the clocks propagated, so
# each arc and the clock's insertion delay include the routed tree.
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(LIB_OUT)

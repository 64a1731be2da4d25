source flow/kit.tcl
set ::clock_tree_built 1
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef

# TIMING VIEW
# The top drives the block's pins itself, so the constraints leave out their own driving cells here.
# The clocks are propagated, so each arc and the clock's insertion delay include the routed tree.
set ::abstract_view 1
read_sdc $::env(SDC_FILE)
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(RESULTS)/views/$::env(VIEW_CORNER).lib

# ABSTRACT
# Every layer that the block uses is closed over its whole area, so the top crosses it on M7 alone.
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/views/abstract.lef
}

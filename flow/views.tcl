source flow/kit.tcl
read_db $::env(RESULTS)/3_2_place.odb

# TIMING VIEW
# The top drives the block's pins itself, so the constraints leave out their own driving cells here.
set ::abstract_view 1
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(RESULTS)/views/$::env(VIEW_CORNER).lib

# ABSTRACT
# Every layer that the block uses is closed over its whole area, so the top crosses it on M7 alone.
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/views/abstract.lef
}

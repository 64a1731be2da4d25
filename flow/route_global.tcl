source flow/kit.tcl
set ::clock_tree_built 1
open_stage 4_1_cts -placement

# GLOBAL ROUTE
# A quarter of each layer is kept for the detailed router, as the platform does. Overflow stops the
# stage, since the detailed route would not close.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -verbose -congestion_report_file $::env(REPORTS)/congestion_route.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt_routed

# REPAIR ON GLOBAL ROUTES
# Cells that the repairs add or move are legalized, and only the nets that this touches are routed again.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules and its library no diode, so the check must find
# nothing; any count stops the stage.
set antennas [check_antennas -report_file $::env(REPORTS)/antennas_grt.rpt]
if {$antennas != 0} {
  error "$antennas antenna violations after global routing, and the kit has no diode to repair them"
}

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt

source flow/kit.tcl
set ::clock_tree_built 1
open_stage 4_1_cts -placement

# GLOBAL ROUTE
# The router's final congestion table ends with the overflow over all layers; a route without that
# line, or with any overflow, stops the stage, since the detailed route would not close.
proc route_without_overflow {report args} {
  file delete $report
  tee -variable log [list global_route -congestion_report_file $report {*}$args]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)$} $log -> horizontal vertical total]} {
    error "global routing printed no congestion table"
  }
  if {$total != 0} {
    error "global routing leaves an overflow of $total tracks ($horizontal horizontal, $vertical vertical at most on one edge)"
  }
  puts "Global route overflow: 0"
}

reserve_routing
route_without_overflow $::env(REPORTS)/congestion_route.rpt -verbose -allow_congestion

estimate_parasitics -global_routing
report_stage 5_1_grt_routed

# REPAIR ON GLOBAL ROUTES
# Cells that the repairs add or move are legalized, and only the nets that this touches are routed again.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
route_without_overflow $::env(REPORTS)/congestion_repair.rpt -end_incremental -verbose -allow_congestion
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

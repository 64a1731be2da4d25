source flow/kit.tcl
set ::clock_tree_built 1
open_stage 5_1_grt

# DETAILED ROUTE
# The router writes each violation left at the end to its report, which must exist; any one stops the stage.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set drc_report $::env(REPORTS)/route_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1

set report [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers != 0} {
  error "$markers router violations after detailed routing, listed in $drc_report"
}
puts "Router violations: 0"

save_stage 5_2_route

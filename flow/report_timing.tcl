source flow/kit.tcl
set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS)/$stage.odb
source $::env(RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# PARASITICS
# The placed design has ideal clocks and wires estimated from the placement. The routed design has its
# tree propagated and its extracted wires, read before the constraints so that the port budgets count
# from the registers' mean arrival.
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_spef $::env(RESULTS)/6_final.spef
  read_sdc constraints/$::env(DESIGN)/$::env(MODE).sdc
} else {
  read_sdc constraints/$::env(DESIGN)/$::env(MODE).sdc
  estimate_parasitics -placement
}

# REPORTS
foreach corner $corners {
  set prefix $::env(REPORTS)/${stage}_$::env(MODE)_$corner
  report_checks -path_delay max {*}[corner_option $corner] -group_path_count 20 -fields {slew cap input fanout} -digits 1 \
    > ${prefix}_setup.rpt
  report_checks -path_delay min {*}[corner_option $corner] -group_path_count 20 -fields {slew cap input fanout} -digits 1 \
    > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout {*}[corner_option $corner] -violators > ${prefix}_electrical.rpt
  puts [format "TIMING %s %s %s %s wns %.1f tns %.1f hold %.1f ps" $::env(DESIGN) $stage $::env(MODE) $corner \
    [worst_slack -max {*}[corner_option $corner]] [total_negative_slack -max {*}[corner_option $corner]] [worst_slack -min {*}[corner_option $corner]]]
}

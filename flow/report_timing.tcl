source flow/kit.tcl
read_db $::env(RESULTS)/3_2_place.odb
read_sdc constraints/$::env(DESIGN)/$::env(MODE).sdc
source $::env(RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# PLACED TIMING
# Ideal clocks and wires estimated from the placement, at the slow corner.
estimate_parasitics -placement
set prefix $::env(REPORTS)/place_$::env(MODE)
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input fanout} -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
puts [format "TIMING %s %s wns %.1f tns %.1f hold %.1f ps" $::env(DESIGN) $::env(MODE) \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

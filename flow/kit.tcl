# LIBRARIES
# Placement times the slow corner alone. From the clock tree on, a stage times the corners that
# TIMING_CORNERS names together, and a timing view reads the one corner that it describes.
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
} elseif {[info exists ::env(TIMING_CORNERS)]} {
  set corners $::env(TIMING_CORNERS)
} else {
  set corners slow
}
proc corner_libraries {corner} {
  set kind [string toupper $corner]
  concat $::env(LIB_$kind) $::env(MACRO_LIB_$kind)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_libraries [lindex $corners 0]] {
    read_liberty $lib
  }
}
# Timing commands name the corner only where several are loaded.
proc corner_option {corner} {
  expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}
}
set_dont_use $::env(DONT_USE)
set_thread_count $::env(PNR_THREADS)

# STAGES
# The make fragment of the tools may name settings of the layout tool's own, which every stage reads
# once its database is open.
proc source_settings {} {
  if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
  }
}

proc save_stage {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
  write_verilog $::env(RESULTS)/$name.v
}

# A stage behind the clock tree sets ::clock_tree_built first, so that the constraints propagate the
# clocks and count the port budgets from the registers' mean arrival. That mean is taken when the
# constraints are read, so such a stage names its parasitics here and they are estimated before and
# again after.
proc open_stage {name {parasitics ""}} {
  read_db $::env(RESULTS)/$name.odb
  source_settings
  source $::env(RC_TCL)
  # The platform prices clock wires at 51 ohm/um, while the tree runs on M4 to M6 (M5 has 19).
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  read_sdc $::env(SDC_FILE)
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
}

# ROUTING RESOURCES
# A quarter of M2 and M3, where the cells' pins are reached, is kept for the detailed router, as the
# platform does for every layer, and 15% of the layers above. The top's band overflowed by a track or
# two wherever its logic met the strap pairs of M5, whose via stacks down to the rails take horizontal
# tracks. The routability-driven placement reads the same reserve, so that it swells cells where the
# global route will be short of tracks.
proc reserve_routing {} {
  lassign [split $::env(SIGNAL_LAYERS) -] bottom top
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-$top 0.15
}

# SCAN TWINS
# Plain rising-edge flops with QN map onto the scan flop of the same drive.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

# REPORTS
# One line of figures a corner, and the worst paths and limits of the stage in its reports.
proc report_stage {name} {
  set prefix $::env(REPORTS)/$name
  foreach corner $::corners {
    puts [format "STAGE %s %s %s setup %.1f tns %.1f hold %.1f ps" $::env(DESIGN) $name $corner \
      [worst_slack -max {*}[corner_option $corner]] [total_negative_slack -max {*}[corner_option $corner]] \
      [worst_slack -min {*}[corner_option $corner]]]
    report_checks -path_delay max {*}[corner_option $corner] -group_path_count 10 -fields {slew cap input fanout} -digits 1 \
      > ${prefix}_${corner}_setup.rpt
    report_checks -path_delay min {*}[corner_option $corner] -group_path_count 10 -fields {slew cap input fanout} -digits 1 \
      > ${prefix}_${corner}_hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
  report_clock_skew > ${prefix}_skew.rpt
  report_clock_latency > ${prefix}_latency.rpt
  report_design_area
}

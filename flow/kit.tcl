# LIBRARIES
# Every stage times the slow corner; only the abstract's fast view reads the fast one.
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "fast"} {
  set libraries [concat $::env(LIB_FAST) $::env(MACRO_LIB_FAST)]
} else {
  set libraries [concat $::env(LIB_SLOW) $::env(MACRO_LIB_SLOW)]
}
foreach lib $libraries {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
set_thread_count $::env(PNR_THREADS)

# STAGES
proc save_stage {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
  write_verilog $::env(RESULTS)/$name.v
}

proc open_stage {name} {
  read_db $::env(RESULTS)/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(RC_TCL)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# SCAN TWINS
# Plain rising-edge flops with QN map onto the scan flop of the same drive.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

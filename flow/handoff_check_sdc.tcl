# INPUTS
# The hand-off's netlists and parasitics, read as the flat timing reads the flow's: the top with each
# slice copy's own netlist and parasitics, the kit's cells and macros, and no LEF.
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set folder $::env(CHECK_DIR)
set corners $::env(CORNERS)
set constraints $::env(CHECK_SDC)
set netlists [list $folder/$block.v $folder/$top.v]
set files [concat $netlists [list $constraints]]
foreach corner $corners {
  lappend files $folder/${top}_$corner.spef $folder/${block}_$corner.spef
}
foreach file $files {
  if {![file exists $file]} {
    error "sdc check: $file is missing"
  }
}

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(LIB_[string toupper $corner]) $::env(FLAT_MACRO_LIB)] {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(PNR_THREADS)

# DESIGN
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
set copies [lsort [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
if {![llength $copies]} {
  error "sdc check: $top holds no instance of $block"
}

# PARASITICS
# Each corner reads its own files.
foreach corner $corners {
  read_spef -corner $corner $folder/${top}_$corner.spef
  foreach copy $copies {
    read_spef -corner $corner -path $copy $folder/${block}_$corner.spef
  }
}

# CONSTRAINTS
# The file must stand alone: every warning while it is read counts as a fault, most of them names
# that match nothing.
set faults {}
if {[catch {tee -variable constraints_log -quiet [list read_sdc $constraints]} message]} {
  lappend faults "constraint: $constraints can't be read: $message"
  set constraints_log ""
}
foreach line [split $constraints_log \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend faults "constraint: $line"
  }
}

# ENDPOINTS
# check_setup prints nothing when every endpoint is constrained, else a count and the endpoints. The
# timer also lists an input port that drives nothing, where no path can end: such a port is passed
# over once its net is seen to have no load, and the count is then taken from the list. Any other
# line is a fault.
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
set listed 0
set counted 0
set passed 0
foreach line [split $setup_log \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There are (\d+) unconstrained endpoints\.$} $line -> counted]} continue
  incr listed
  set port [get_ports -quiet $line]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} {
      puts "Passed over: input port $line drives nothing"
      incr passed
      continue
    }
  }
  lappend faults "endpoints: $line"
}
if {$listed != $counted} {
  lappend faults "endpoints: check_setup counted $counted unconstrained endpoints and listed $listed"
}
puts "Unconstrained endpoints: $counted, of them $passed input ports that drive nothing"

foreach corner $corners {
  puts [format "SDC %s %s copies %d wns %.1f tns %.1f hold %.1f ps" $constraints $corner [llength $copies] \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# VERDICT
foreach fault [lrange $faults 0 49] {
  puts "CHECK FAIL $constraints $fault"
}
if {[llength $faults]} {
  puts "CHECK FAIL $constraints: [llength $faults] faults"
  exit 1
}
puts "CHECK PASS $constraints: read clean on the routed netlists, every endpoint constrained"

# INPUTS
# The top and the slice as routed, each with its own extracted parasitics. Any missing file stops the
# run before anything is read.
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set netlists [list build/$block/6_final.v build/$top/6_final.v]
set spefs [list build/$block/6_final.spef build/$top/6_final.spef]
set constraints constraints/$top/$::env(MODE).sdc
foreach file [concat $netlists $spefs [list $constraints]] {
  if {![file exists $file]} {
    error "flat timing: $file is missing"
  }
}

# LIBRARIES
# The kit's cells and macros at both corners; the slice's own timing views are not read, so its
# netlist stands in their place. No LEF is read, so the design keeps its hierarchy for the timer, and
# fillers and taps, which have no Liberty, stand as empty boxes.
set corners {slow fast}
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
  error "flat timing: $top holds no instance of $block"
}

# PARASITICS
# The top's file, then the slice's once for each copy under that copy's instance. Every driver must
# then have its wires.
read_spef build/$top/6_final.spef
foreach copy $copies {
  read_spef -path $copy build/$block/6_final.spef
}
# A driver without parasitics may only be one whose net has no load, such as an adder's unused carry.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: the parasitic annotation report has no counts of unannotated drivers"
}
set listed 0
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr listed
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads]} {
    lappend loaded $name
  }
}
if {$listed != $unannotated + $partial || [llength $loaded]} {
  error "flat timing: $listed of [expr {$unannotated + $partial}] drivers without parasitics listed,\
    [llength $loaded] with loads: [lrange $loaded 0 9]"
}
puts "Drivers without parasitics: $unannotated, none with a load"

# CONSTRAINTS
# The top's constraints of the mode, with the clocks propagated through both levels' trees.
set ::clock_tree_built 1
read_sdc $constraints

# REPORTS
# Each report must hold a path with its slack; an empty one stops the run.
file mkdir build/flat
proc checked_report {file args} {
  {*}$args > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "flat timing: $file holds no path"
  }
}
foreach corner $corners {
  set prefix build/flat/$::env(MODE)_$corner
  checked_report ${prefix}_setup.rpt report_checks -path_delay max -corner $corner -group_path_count 20 \
    -fields {slew cap input fanout} -digits 1
  checked_report ${prefix}_hold.rpt report_checks -path_delay min -corner $corner -group_path_count 20 \
    -fields {slew cap input fanout} -digits 1
  puts [format "FLAT %s %s %s copies %d wns %.1f tns %.1f hold %.1f ps" $top $::env(MODE) $corner [llength $copies] \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]

  # The port budgets count from the mean clock arrival over the registers of both levels here, while the
  # top's own sign-off takes the top's registers alone. Paths between registers carry no budget, so
  # they are reported apart.
  checked_report ${prefix}_registers_setup.rpt report_checks -path_delay max -corner $corner -group_path_count 20 \
    -from [all_registers] -to [all_registers] -fields {slew cap input fanout} -digits 1
  checked_report ${prefix}_registers_hold.rpt report_checks -path_delay min -corner $corner -group_path_count 20 \
    -from [all_registers] -to [all_registers] -fields {slew cap input fanout} -digits 1
  set slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -from [all_registers] -to [all_registers]] 0]
    if {$path eq ""} {
      error "flat timing: no path between registers at $corner"
    }
    lappend slacks [get_property $path slack]
  }
  puts [format "FLAT %s %s %s registers to registers setup %.1f hold %.1f ps" $top $::env(MODE) $corner {*}$slacks]
}

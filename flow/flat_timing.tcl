# INPUTS
# The top and the slice as routed, each with its own extracted parasitics. Any missing file stops the
# run before anything is read. FLAT_TOP_RESULTS names another routed copy of the top, such as an ECO's,
# and FLAT_OUT another folder for the reports.
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set top_results [expr {[info exists ::env(FLAT_TOP_RESULTS)] ? $::env(FLAT_TOP_RESULTS) : "build/$top"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat"}]
set netlists [list build/$block/6_final.v $top_results/6_final.v]
set spefs [list build/$block/6_final.spef $top_results/6_final.spef]
set constraints [list constraints/$top/$::env(MODE).sdc constraints/$top/slice_macros.sdc]
foreach file [concat $netlists $spefs $constraints] {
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
read_spef $top_results/6_final.spef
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
# The top's constraints of the mode and the slices' macro derates, with the clocks propagated through
# both levels' trees. The port budgets count from the mean clock arrival at the top's own registers, as
# in the top's own timing: flat_reference.tcl leaves the copies' registers out of the mean, and a run in
# which it wrapped nothing stops.
set ::clock_tree_built 1
set ::flat_blocks $copies
source flow/flat_reference.tcl
foreach file $constraints {
  read_sdc $file
}
if {!$::flat_narrowed} {
  error "flat timing: the constraints sourced no helper whose register list could be narrowed to the top's"
}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  puts [format "FLAT %s %s port reference %s mean arrival at the top's registers slow %.1f fast %.1f ps" $top $::env(MODE) \
    $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# REPORTS
# Each report must hold a path with its slack; an empty one stops the run.
file mkdir $out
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
  set prefix $out/$::env(MODE)_$corner
  checked_report ${prefix}_setup.rpt report_checks -path_delay max -corner $corner -group_path_count 20 \
    -fields {slew cap input fanout} -digits 1
  checked_report ${prefix}_hold.rpt report_checks -path_delay min -corner $corner -group_path_count 20 \
    -format full_clock_expanded -fields {slew cap input fanout} -digits 1
  puts [format "FLAT %s %s %s copies %d wns %.1f tns %.1f hold %.1f ps" $top $::env(MODE) $corner [llength $copies] \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]

  # Paths between registers carry no port budget, so they are reported apart.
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

# CLOCK TREES
# Every register and macro clock pin of both levels, with the early and late arrival of each clock's
# rising edge at each corner. A pin behind an inverting tree takes the edge that it sees. The times carry
# the early and late derates, so a spread between pins includes them.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins {}
foreach lib $::env(FLAT_MACRO_LIB) {
  set ref [file rootname [file tail $lib]]
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $ref" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter is_clock] {
      dict set sinks [get_full_name $pin] $pin
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}
if {![dict size $macro_pins]} {
  error "flat timing: no macro clock pin found"
}

set arrivals {}
set reached {}
foreach corner $corners {
  dict for {name pin} $sinks {
    tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
      if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_early rise_late fall_early fall_late]} continue
      if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
        dict set arrivals $clock $corner $name [list $rise_early $rise_late]
      } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
        dict set arrivals $clock $corner $name [list $fall_early $fall_late]
      } else {
        error "flat timing: unparsed arrival at $name: $line"
      }
      dict set reached $name 1
    }
  }
}
set unclocked [lmap name [dict keys $sinks] { if {[dict exists $reached $name]} continue; set name }]
puts "Clock pins: [dict size $sinks], [dict size $macro_pins] of macros, reached by no clock: [llength $unclocked]\
  [lrange $unclocked 0 9]"

# Earliest and latest insertion delay over a set of pins, and their spread
proc insertion {times} {
  if {![dict size $times]} {
    return {0 n/a n/a n/a}
  }
  set early [tcl::mathfunc::min {*}[lmap {name pair} $times { lindex $pair 0 }]]
  set late [tcl::mathfunc::max {*}[lmap {name pair} $times { lindex $pair 1 }]]
  list [dict size $times] [format %.1f $early] [format %.1f $late] [format %.1f [expr {$late - $early}]]
}

# Launch against capture latency over the timed paths, with the pessimism credit and without the
# uncertainty, which report_clock_skew adds in. The report prints the capture latency negated.
proc path_skew {clock corner side} {
  tee -variable text -quiet [list report_clock_skew -$side -clocks $clock -scenes $corner -digits 3]
  set terms {}
  foreach term [list "source latency" "target latency" "clock uncertainty" CRPR "$side skew"] {
    if {![regexp "(?n)^ *(-?\[0-9.\]+) $term" $text -> value]} {
      error "flat timing: no $term in the $side skew of $clock at $corner: $text"
    }
    lappend terms $value
  }
  lassign $terms launch capture uncertainty credit total
  set skew [expr {$launch + $capture + $credit}]
  if {abs($skew + $uncertainty - $total) > 0.01} {
    error "flat timing: the $side skew of $clock at $corner does not add up: $text"
  }
  format %.1f $skew
}

proc copy_of {name} {
  foreach copy $::copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return ""
}

set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
set means {}
foreach clock $clock_names {
  foreach corner $corners {
    if {![dict exists $arrivals $clock $corner]} {
      error "flat timing: $clock reaches no register or macro clock pin at $corner"
    }
    set times [dict get $arrivals $clock $corner]
    set top_times [dict filter $times script {name pair} { expr {[copy_of $name] eq ""} }]
    set slice_times [dict filter $times script {name pair} { expr {[copy_of $name] ne ""} }]
    puts [format "FLAT %s %s %s clock %s pins %d insertion %s %s skew %s top pins %d insertion %s %s skew %s\
      slices pins %d insertion %s %s skew %s paths setup skew %s hold skew %s ps" \
      $top $::env(MODE) $corner $clock {*}[insertion $times] {*}[insertion $top_times] {*}[insertion $slice_times] \
      [path_skew $clock $corner setup] [path_skew $clock $corner hold]]

    # Each copy's mean over its registers, from which the slice's port budgets count
    foreach copy $copies {
      set registers [dict filter $slice_times script {name pair} {
        expr {[copy_of $name] eq $copy && ![dict exists $macro_pins $name]}
      }]
      if {![dict size $registers]} continue
      set count [dict size $registers]
      set early [expr {[tcl::mathop::+ {*}[lmap {name pair} $registers { lindex $pair 0 }]] / $count}]
      set late [expr {[tcl::mathop::+ {*}[lmap {name pair} $registers { lindex $pair 1 }]] / $count}]
      dict set means $clock $corner $copy [list [expr {($early + $late) / 2}] $early $late]
    }
  }
}

# SLICE BOUNDARY
# The slice's budgets give its inputs and outputs a -min delay of 0 from the mean arrival at its own
# registers. Against that mean, each copy's earliest data arrival at its inputs (at the first cell
# inside) and the latest hold requirement of the top at its outputs (at the driver inside). A hold check
# takes the reference register's early arrival for an input and its late one for an output, so the
# means of both are given too.
proc times_at {command corner pin side} {
  tee -variable text -quiet [list $command -scene $corner -digits 3 $pin]
  set times {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) [\^v]\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_min rise_max fall_min fall_max]} continue
    foreach value [list [set rise_$side] [set fall_$side]] {
      if {[string is double -strict $value]} {
        lappend times $value
      } elseif {$value ne "---"} {
        error "flat timing: unparsed $command at [get_full_name $pin]: $line"
      }
    }
  }
  return $times
}

dict for {clock by_corner} $means {
  dict for {corner by_copy} $by_corner {
    dict for {copy mean} $by_copy {
      set earliest {}
      set latest {}
      set boundary {input {} output {}}
      foreach pin [get_pins -of_objects [get_cells $copy]] {
        set name [get_full_name $pin]
        if {[file tail $name] in $clock_names} continue
        dict lappend boundary [get_property $pin direction] $pin
        set net [get_nets [string map {[ \\[ ] \\]} $name]]
        if {[get_property $pin direction] eq "input"} {
          foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            foreach time [times_at report_arrival $corner $load min] {
              if {$earliest eq "" || $time < [lindex $earliest 0]} {
                set earliest [list $time $name]
              }
            }
          }
        } else {
          foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            foreach time [times_at report_required $corner $driver min] {
              if {$latest eq "" || $time > [lindex $latest 0]} {
                set latest [list $time $name]
              }
            }
          }
        }
      }
      if {$earliest eq "" || $latest eq ""} {
        error "flat timing: no timed input or output of $copy at $corner"
      }
      set worst {}
      foreach direction {input output} {
        set path [lindex [find_timing_paths -path_delay min -corner $corner -through [dict get $boundary $direction]] 0]
        if {$path eq ""} {
          error "flat timing: no hold path through the ${direction}s of $copy at $corner"
        }
        lappend worst [get_property $path slack]
      }
      puts [format "FLAT %s %s %s boundary %s %s mean %.1f early %.1f late %.1f earliest input %.1f at %s\
        latest output hold requirement %.1f at %s hold in %.1f out %.1f ps" $top $::env(MODE) $corner $copy $clock \
        {*}$mean {*}$earliest {*}$latest {*}$worst]
    }
  }
}

# MACRO DERATE
# The kit's macros have a typical view only, so their clock-to-output arcs must carry twice the derate
# of the standard cells. One copy of each macro and one flop are measured against the same arc with
# the derate taken off, which is why this comes last.
proc arc_delay {pin corner side} {
  set name [get_full_name $pin]
  tee -variable text -quiet [list report_checks -through $pin -path_delay $side -corner $corner -digits 3]
  foreach line [split $text \n] {
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] >= 4 && [lindex $words 3] eq $name && [string is double -strict [lindex $words 0]]} {
      return [lindex $words 0]
    }
  }
  return ""
}

# Late ratio at the slow corner and early ratio at the fast one, from the first output of the cell
# that lies on a timed path
proc arc_derates {cell} {
  set ref [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set derated [list [arc_delay $pin slow max] [arc_delay $pin fast min]]
    if {"" in $derated} continue
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$ref]
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$ref]
    set plain [list [arc_delay $pin slow max] [arc_delay $pin fast min]]
    if {"" in $plain || [lindex $plain 0] <= 0 || [lindex $plain 1] <= 0} {
      error "flat timing: no plain clock-to-output delay at [get_full_name $pin]"
    }
    return [list [get_full_name $pin] [expr {[lindex $derated 0] / [lindex $plain 0]}] \
      [expr {[lindex $derated 1] / [lindex $plain 1]}]]
  }
  return ""
}

# The first of the flops whose output is timed at both corners in this mode
set measured ""
foreach flop [lrange [get_cells -hierarchical -filter "ref_name =~ DFFHQNx1*"] 0 199] {
  set measured [arc_derates $flop]
  if {$measured ne ""} break
}
if {$measured eq ""} {
  error "flat timing: no flop to measure the cell derate on"
}
lassign $measured name cell_late cell_early
puts [format "FLAT %s %s derate cell %s late %.3f early %.3f" $top $::env(MODE) $name $cell_late $cell_early]
foreach lib $::env(FLAT_MACRO_LIB) {
  set ref [file rootname [file tail $lib]]
  set cell [lindex [get_cells -hierarchical -quiet -filter "ref_name == $ref" *] 0]
  if {$cell eq ""} {
    error "flat timing: no instance of $ref"
  }
  set measured [arc_derates $cell]
  if {$measured eq ""} {
    error "flat timing: no output of [get_full_name $cell] lies on a timed path at both corners"
  }
  lassign $measured name late early
  puts [format "FLAT %s %s derate macro %s late %.3f early %.3f" $top $::env(MODE) $name $late $early]
  if {abs(($late - 1) - 2 * ($cell_late - 1)) > 0.002 || abs((1 - $early) - 2 * (1 - $cell_early)) > 0.002} {
    error "flat timing: $ref is derated late [format %.3f $late] early [format %.3f $early], not twice the cells'"
  }
}

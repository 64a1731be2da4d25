source flow/kit.tcl
read_db $::env(RESULTS)/6_final.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_spef $::env(RESULTS)/6_final.spef
read_sdc constraints/$::env(DESIGN)/$::env(MODE).sdc

# GATED AND FREE REGISTERS
# A register is gated when the walk up its clock net, through buffers and inverters, meets a clock
# gate before the clock port. A register that no clock reaches in the mode stops the run below, which
# in shift would mean that the timer passed no edge through a gate held open by its test enable.
proc clock_source {pin} {
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return port
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {[string match TIE* $master]} {
      return tied
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "clock report: [get_full_name $pin] is clocked through $master"
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Spare flops have their clock tied until a change takes them.
set gated {}
set free {}
set gates {}
set tied 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(HARD_BLOCKS)} continue
  set source [clock_source $pin]
  if {$source eq ""} {
    error "clock report: [get_full_name $pin] has no clock net"
  } elseif {$source eq "tied"} {
    incr tied
  } elseif {$source eq "port"} {
    lappend free $pin
  } else {
    lappend gated $pin
    dict lappend gates $source [get_full_name $pin]
  }
}
puts "Registers: [llength $free] free, [llength $gated] behind [dict size $gates] gates, $tied spares with a tied clock"

# INSERTION AND SKEW
# The rising edge's early and late arrival at each register's clock pin, with the derates of the
# constraints, for each clock apart. The skew is the latest late arrival less the earliest early one.
# Hardened blocks are left out, since the tree reaches their clock pins early by their own insertion.
proc arrivals {pins corner} {
  set times {}
  foreach pin $pins {
    tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp -line {^\((\S+) \^\) r (\S+):(\S+) f} $text -> clock rise_early rise_late]
        || ![string is double -strict $rise_early] || ![string is double -strict $rise_late]} {
      error "clock report: unparsed arrival at [get_full_name $pin]: $text"
    }
    dict lappend times $clock [list $rise_early $rise_late]
  }
  return $times
}

foreach corner $corners {
  foreach side {free gated} {
    set pins [set $side]
    if {![llength $pins]} {
      puts [format "CLOCKS %s %s %s %s registers 0" $::env(DESIGN) $::env(MODE) $corner $side]
      continue
    }
    dict for {clock pairs} [arrivals $pins $corner] {
      set early [lmap pair $pairs { lindex $pair 0 }]
      set late [lmap pair $pairs { lindex $pair 1 }]
      set low [tcl::mathfunc::min {*}$early]
      set high [tcl::mathfunc::max {*}$late]
      set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pairs])}]
      puts [format "CLOCKS %s %s %s %s %s registers %d insertion %.1f to %.1f mean %.1f skew %.1f ps" \
        $::env(DESIGN) $::env(MODE) $corner $clock $side [llength $pairs] $low $high $mean [expr {$high - $low}]]
    }
  }
}

# GATING CHECKS
# The worst setup and hold slack at the gates' enable and test enable pins, which the timer checks
# against each gate's clock pin.
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] \
  -filter "direction == input && name != CLK"]
if {[dict size $gates] && ![llength $gate_pins]} {
  error "clock report: no enable pin found on the [dict size $gates] gates"
}
foreach corner $corners {
  if {![llength $gate_pins]} {
    puts [format "CLOCKS %s %s %s gating no gate" $::env(DESIGN) $::env(MODE) $corner]
    continue
  }
  set slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -to $gate_pins] 0]
    if {$path eq ""} {
      error "clock report: no timed path to a gate's enable at $corner"
    }
    lappend slacks [get_property $path slack] [get_full_name [get_property $path endpoint]]
  }
  puts [format "CLOCKS %s %s %s gating setup %.1f ps at %s hold %.1f ps at %s" $::env(DESIGN) $::env(MODE) $corner {*}$slacks]
}

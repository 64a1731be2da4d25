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
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "clock report: [get_full_name $pin] is clocked through $master"
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

set gated {}
set free {}
set gates {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set source [clock_source $pin]
  if {$source eq ""} {
    error "clock report: [get_full_name $pin] has no clock net"
  } elseif {$source eq "port"} {
    lappend free $pin
  } else {
    lappend gated $pin
    dict lappend gates $source [get_full_name $pin]
  }
}
puts "Registers: [llength $free] free, [llength $gated] behind [dict size $gates] gates"

# INSERTION AND SKEW
# The rising edge's early and late arrival at each clock pin, with the derates of the constraints.
proc arrivals {pins corner} {
  set early {}
  set late {}
  foreach pin $pins {
    tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp -line {^\((\S+) \^\) r (\S+):(\S+) f} $text -> clock rise_early rise_late]
        || ![string is double -strict $rise_early] || ![string is double -strict $rise_late]} {
      error "clock report: unparsed arrival at [get_full_name $pin]: $text"
    }
    lappend early $rise_early
    lappend late $rise_late
  }
  list $early $late
}

foreach corner $corners {
  foreach side {free gated} {
    set pins [set $side]
    if {![llength $pins]} {
      puts [format "CLOCKS %s %s %s %s registers 0" $::env(DESIGN) $::env(MODE) $corner $side]
      continue
    }
    lassign [arrivals $pins $corner] early late
    set low [tcl::mathfunc::min {*}$early]
    set high [tcl::mathfunc::max {*}$late]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
    puts [format "CLOCKS %s %s %s %s registers %d insertion %.1f to %.1f mean %.1f spread %.1f ps" \
      $::env(DESIGN) $::env(MODE) $corner $side [llength $pins] $low $high $mean [expr {$high - $low}]]
  }
  # Launch against capture latency of the worst setup and hold paths, with the pessimism credit and
  # without the uncertainty, which the skew report adds in.
  foreach check {setup hold} {
    tee -variable text -quiet [list report_clock_skew -$check -scenes $corner -digits 3]
    set terms {}
    foreach term [list "source latency" "target latency" "clock uncertainty" CRPR "$check skew"] {
      if {![regexp "(?n)^ *(-?\[0-9.\]+) $term" $text -> value]} {
        error "clock report: no $term in the $check skew at $corner: $text"
      }
      lappend terms $value
    }
    lassign $terms launch capture uncertainty credit total
    if {abs($launch + $capture + $credit + $uncertainty - $total) > 0.01} {
      error "clock report: the $check skew at $corner does not add up: $text"
    }
    puts [format "CLOCKS %s %s %s %s path skew %.1f ps" $::env(DESIGN) $::env(MODE) $corner $check \
      [expr {$launch + $capture + $credit}]]
  }
}

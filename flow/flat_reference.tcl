# PORT REFERENCE OF THE FLAT TIMING
# The top's constraints count each port budget from the mean clock arrival at the top's own registers
# (Integration notes, Port budgets). In the top's own timing each slice is a macro, which the
# sign-off helper leaves out of that mean; in the flat netlist the slices' registers are leaf cells
# and would join it. Each time a constraint file sources the helper, its list of registers is
# narrowed here to those outside the instances in ::flat_blocks, so the flat timing takes the top's
# reference. The helper lists registers in one of two procedures, depending on the tool; each one
# found is wrapped, and ::flat_narrowed counts the wraps, which the caller checks.

set ::flat_narrowed 0

proc ::flat_outside {name} {
  foreach block $::flat_blocks {
    if {[string match $block/* $name]} {
      return 0
    }
  }
  return 1
}

# Tools without OpenSTA's inner commands: {corner {pin latency}}
set ::flat_sinks_body {
  set found {}
  dict for {corner pins} [::clock_arrival::sinks_all {*}$args] {
    dict for {pin time} $pins {
      if {[::flat_outside [get_full_name $pin]]} {
        dict set found $corner $pin $time
      }
    }
  }
  return $found
}

# OpenSTA: {clock {pin {corner latency}}}
set ::flat_latencies_body {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies_all {*}$args] {
    dict for {pin corners} $pins {
      if {[::flat_outside [sta::get_full_name $pin]]} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}

proc ::flat_narrow {args} {
  foreach {name body} [list ::clock_arrival::sinks $::flat_sinks_body ::clock_arrival::latencies $::flat_latencies_body] {
    if {[info procs $name] eq "" || [info body $name] eq $body} continue
    catch {rename ${name}_all ""}
    rename $name ${name}_all
    proc $name {args} $body
    incr ::flat_narrowed
  }
}
trace add execution source leave ::flat_narrow

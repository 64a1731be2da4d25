source flow/kit.tcl
set ::clock_tree_built 1
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef

# EXPANSION
# Each command of the constraints is applied to the routed top as the flow applies it, and written out
# with its variables and arithmetic resolved. Object queries are kept as written. The helper's calls
# are replaced by what they returned on this layout, so the file sources nothing.
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks all_registers}
set helpers {at_mean_arrival mean_clock_arrival}
set dropped [expr {[info exists ::env(SDC_DROP)] ? $::env(SDC_DROP) : {}}]
set helper_dir [file normalize $::env(SIGNOFF_SDC_DIR)]
set lines {}
array set texts {}

proc matching {text start open close} {
  set depth 0
  for {set i $start} {$i < [string length $text]} {incr i} {
    set char [string index $text $i]
    if {$char eq "\\"} {
      incr i
    } elseif {$char eq $open} {
      incr depth
    } elseif {$char eq $close && [incr depth -1] == 0} {
      return $i
    }
  }
  error "handoff sdc: no closing $close in: $text"
}

proc variable_text {name} {
  if {![info exists ::texts($name)]} {
    error "handoff sdc: \$$name is used before the constraints set it"
  }
  return $::texts($name)
}

# A pin that a helper returned is named by its full name, its bus brackets escaped for the pattern.
proc object_text {value} {
  join [lmap word $value {
    if {[regexp {^_[0-9a-f]+_p_Pin$} $word]} {
      set name [string map {[ \\[ ] \\]} [get_full_name $word]]
      format {[get_pins {%s}]} $name
    } elseif {[regexp {^_[0-9a-f]+_p_} $word]} {
      error "handoff sdc: a helper returned an object that is no pin: $word"
    } else {
      set word
    }
  }]
}

proc number_text {value} {
  if {![string is double -strict $value]} {
    error "handoff sdc: an expression gave no number: $value"
  }
  expr {double(round($value * 1e6)) / 1e6}
}

proc render {text} {
  set out ""
  set length [string length $text]
  for {set i 0} {$i < $length} {incr i} {
    set char [string index $text $i]
    set rest [string range $text $i end]
    if {$char eq "\\"} {
      append out [string range $text $i $i+1]
      incr i
    } elseif {[regexp {^\{\*\}\$(\w+)} $rest whole name]} {
      append out [variable_text $name]
      incr i [expr {[string length $whole] - 1}]
    } elseif {$char eq "\{"} {
      set end [matching $text $i \{ \}]
      append out [string range $text $i $end]
      set i $end
    } elseif {[regexp {^\$(\w+)} $rest whole name]} {
      append out [variable_text $name]
      incr i [expr {[string length $whole] - 1}]
    } elseif {$char eq "\["} {
      set end [matching $text $i \[ \]]
      set inner [string trim [string range $text $i+1 $end-1]]
      set command [lindex [split $inner] 0]
      if {$command eq "expr"} {
        append out [number_text [uplevel #0 $inner]]
      } elseif {$command in $::helpers} {
        append out [object_text [uplevel #0 $inner]]
      } elseif {$command in $::queries} {
        append out "\[[render $inner]\]"
      } else {
        error "handoff sdc: $command can't be resolved to plain SDC: $inner"
      }
      set i $end
    } else {
      append out $char
    }
  }
  return $out
}

proc expand {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set command ""
  foreach line [split $text \n] {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend ::lines [string trimright $line]
      continue
    }
    append command $line \n
    if {![info complete $command]} continue
    apply_command $file [string trim $command]
    set command ""
  }
  if {$command ne ""} {
    error "handoff sdc: $file ends inside a command"
  }
}

proc apply_command {file command} {
  set name [lindex [split $command] 0]

  # Variables
  if {$name eq "set"} {
    if {![regexp {^set\s+(\w+)\s+(.+)$} $command -> variable value]} {
      error "handoff sdc: $file: unread assignment: $command"
    }
    if {[regexp {^\[\s*(\w+)} $value -> first] && $first in $::queries} {
      set ::texts($variable) [render $value]
      uplevel #0 $command
    } else {
      uplevel #0 $command
      set ::texts($variable) [object_text [uplevel #0 [list set $variable]]]
    }
    return
  }

  # Sourced files
  # The helper is sourced as the flow sources it; a project file is expanded in place.
  if {$name eq "source"} {
    set saved [info script]
    info script $file
    set path [file normalize [uplevel #0 [list subst [string trim [string range $command 6 end]]]]]
    info script $saved
    if {[file dirname $path] eq $::helper_dir} {
      uplevel #0 [list source $path]
      lappend ::lines "# The clocks are propagated through the routed trees. Each budget counts from the clock pin of"
      lappend ::lines "# the register nearest that mean at the slow and the fast corner, found on the routed top."
      lappend ::lines "set_propagated_clock \[all_clocks\]"
    } else {
      lappend ::lines ""
      expand $path
      lappend ::lines ""
    }
    return
  }

  if {![regexp {^(set_|create_|group_path$)} $name]} {
    error "handoff sdc: $file: $name is no SDC command"
  }
  if {$name in $::dropped} {
    return
  }
  lappend ::lines [render $command]
  uplevel #0 $command
}

# SDC_EXTRA names files that follow the mode's constraints where the slices are read as netlists.
expand $::env(SDC_SOURCE)
set extra [expr {[info exists ::env(SDC_EXTRA)] ? $::env(SDC_EXTRA) : {}}]
foreach file $extra {
  lappend lines ""
  expand $file
}

# OUTPUT
# Runs of blank lines are joined, and no Tcl variable may be left outside braces.
set text "# $::env(DESIGN) constraints expanded from [join [concat $::env(SDC_SOURCE) $extra] { and }] on the routed layout\n"
append text "# Times are in ps and loads in fF, the units of the kit's libraries.\n\n"
set blank 1
foreach line $lines {
  if {$line eq ""} {
    if {$blank} continue
    set blank 1
  } else {
    set blank 0
  }
  append text $line \n
}
set leftover [lmap line [split $text \n] {
  if {[string match #* $line] || ![regexp {\$\w} [regsub -all {\{[^{}]*\}} $line {}]]} continue
  set line
}]
if {[llength $leftover]} {
  error "handoff sdc: variables left in the output: [join $leftover {; }]"
}
set handle [open $::env(SDC_OUT) w]
puts -nonewline $handle $text
close $handle
puts "Expanded $::env(SDC_SOURCE) into $::env(SDC_OUT)"

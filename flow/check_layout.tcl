source flow/kit.tcl
read_db $::env(RESULTS)/$::env(CHECK_STAGE).odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set faults {}

# MACROS
# Each macro is fixed in place, inside the core, on the manufacturing grid and clear of every other one,
# and each of its signal pins lies on a routing track of its layer.
set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
}
set tracks {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set name [$layer getName]
    if {![dict exists $tracks $name]} {
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        dict set tracks $name [lsort -integer -unique [$grid getGridY]]
      } else {
        dict set tracks $name [lsort -integer -unique [$grid getGridX]]
      }
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[lsearch -sorted -integer [dict get $tracks $name] $centre] < 0} {
      lappend faults "macro [$inst getName] has pin [[$iterm getMTerm] getName] off the $name tracks"
    }
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set one [[lindex $macros $first] getBBox]
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend faults "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# SUPPLY PINS
# Every supply pin of every instance is on a net of its kind, and the grid with the fixed instances on it
# is one piece on each net. Cells are not yet on rows, so the grid is checked as at the floorplan.
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid $net: $message"
  }
}

# SCAN CHAINS
# Each chain is traced from its scan input through the scan pins of its flops and lockup latches to its
# scan output. Every chain holds at most 500 flops, within 10% of the others, and none ends on the first
# stage of a synchronizer (a flop loaded straight from a flop of another clock).
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
# The element after a net is found through buffers and inverters, which port buffering and repair put in.
proc chain_successors {net chain} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set lengths {}
for {set chain 0} {$chain < 12} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops 0
  set last ""
  while 1 {
    set next [chain_successors $net $chain]
    if {[llength $next] != 1} {
      lappend faults "scan chain $chain forks or breaks after [expr {$last eq "" ? "its input" : [$last getName]}]"
      break
    }
    if {$next eq "port"} {
      break
    }
    if {[string match DLL* [[$next getMaster] getName]]} {
      set net [[$next findITerm Q] getNet]
    } else {
      incr flops
      set last $next
      set net [[$next findITerm QN] getNet]
    }
  }
  if {$last ne ""} {
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [dict exists $domain [$driver getName]]
          && [dict get $domain [$driver getName]] ne [dict get $domain [$last getName]]} {
        lappend faults "scan chain $chain ends on [$last getName], loaded straight from [$driver getName]"
      }
    }
  }
  lappend lengths $flops
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 500} {
  lappend faults "scan chains hold up to $longest flops, over 500"
}
if {$longest > 1.1 * $shortest} {
  lappend faults "scan chains hold $shortest to $longest flops, more than 10% apart"
}

# VERDICT
foreach fault $faults {
  puts "CHECK FAIL layout $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "CHECK PASS layout: [llength $macros] macros in place, $supply_pins supply pins connected,\
  scan chains of $shortest to $longest flops"

# NETLIST
# The routed netlist linked against the kit's cells, the macros and the slice's abstract gives the
# ports that both views must match, bit for bit and with the same directions.
set design $::env(DESIGN)
set faults {}
set models [lmap liberty $::env(CHECK_LIBS) { file rootname [file tail $liberty] }]
define_corners {*}$models
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
puts "Netlist $::env(CHECK_NETLIST): [dict size $ports] ports"

proc compare {view found} {
  set missing [lmap name [dict keys $::ports] { if {[dict exists $found $name]} continue; set name }]
  set extra [lmap name [dict keys $found] { if {[dict exists $::ports $name]} continue; set name }]
  set turned [lmap name [dict keys $found] {
    if {![dict exists $::ports $name] || [dict get $found $name] eq [dict get $::ports $name]} continue
    format "%s %s for %s" $name [dict get $found $name] [dict get $::ports $name]
  }]
  if {[llength $missing]} {
    lappend ::faults "$view lacks [llength $missing] ports: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    lappend ::faults "$view has [llength $extra] pins that the netlist lacks: [lrange $extra 0 9]"
  }
  if {[llength $turned]} {
    lappend ::faults "$view turns [llength $turned] pins: [lrange $turned 0 9]"
  }
}

# ABSTRACT
# The block's cell with a signal pin for each port, only on the edges named, the supply pins on the
# supply layers, and obstructions on exactly the layers below them.
set lef $::env(CHECK_LEF)
tee -variable lef_log -quiet [list read_lef $lef]
foreach line [split $lef_log \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend faults "lef: $line"
  }
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL" && [$found getType] eq "BLOCK"} {
    set master $found
  }
}
if {$master eq ""} {
  lappend faults "lef: $lef has no block named $design"
} else {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        if {[$box xMin] == 0} { lappend edges left }
        if {[$box yMin] == 0} { lappend edges bottom }
        if {[$box xMax] == $width} { lappend edges right }
        if {[$box yMax] == $height} { lappend edges top }
      }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [list [$mterm getSigType] $layers]
      continue
    }
    dict set pins $name [string tolower [$mterm getIoType]]
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1 || [lindex $edges 0] ni $::env(CHECK_EDGES)} {
      lappend faults "lef: pin $name lies on edges {$edges}, not on one of $::env(CHECK_EDGES)"
    }
  }
  compare "lef $lef" $pins
  foreach {net type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $net]} {
      lappend faults "lef: no supply pin $net"
      continue
    }
    lassign [dict get $supplies $net] use layers
    if {$use ne $type || $layers ne [lsort $::env(CHECK_SUPPLY_LAYERS)]} {
      lappend faults "lef: supply pin $net is $use on {$layers}, not $type on {$::env(CHECK_SUPPLY_LAYERS)}"
    }
  }
  set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  if {$blocked ne [lsort $::env(CHECK_OBSTRUCTIONS)]} {
    lappend faults "lef: obstructions on {$blocked}, not on {$::env(CHECK_OBSTRUCTIONS)}"
  }
  puts [format "LEF %s: %d signal pins, supplies %s, obstructions on %s, %.2f by %.2f um" $lef [dict size $pins] \
    $supplies $blocked [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
}

# TIMING MODELS
# Each model's library is named after its file, and its cell after the design. Each is read into a
# corner of its own, so that none shadows another. The timer lists a bus by its bits, as the netlist's
# ports are.
foreach liberty $::env(CHECK_LIBS) library $models {
  if {[catch {tee -variable liberty_log -quiet [list read_liberty -corner $library $liberty]} message]} {
    lappend faults "liberty: $liberty can't be read: $message"
    continue
  }
  foreach line [split $liberty_log \n] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend faults "liberty: $line"
    }
  }
  set cell [get_lib_cells -quiet $library/$design]
  if {![llength $cell]} {
    lappend faults "liberty: $liberty has no cell $library/$design"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    dict set pins [get_property $pin name] [get_property $pin direction]
  }
  compare "liberty $liberty" $pins
  set arcs [llength [get_timing_edges -of_objects $cell]]
  puts "LIBERTY $liberty: [dict size $pins] pins, $arcs arc sets"
  if {!$arcs} {
    lappend faults "liberty: $liberty has no timing arcs"
  }
}

# VERDICT
foreach fault $faults {
  puts "CHECK FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "CHECK PASS $lef and [llength $::env(CHECK_LIBS)] timing models match the [dict size $ports] ports of\
  $::env(CHECK_NETLIST)"

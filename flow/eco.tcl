source flow/kit.tcl
set ::clock_tree_built 1
open_stage 6_0_released

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_CHANGE)

# Names in the change are those of the netlist; the database escapes the brackets of escaped names.
proc find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the released database"
}

proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name in the released database"
}

# Nets whose pins change lose their wires before the incremental route.
set touched_nets {}
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc change_net {reference} {
  if {[dict exists $reference new]} {
    set name [dict get $reference new]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }
  set net [find_net [dict get $reference released]]
  touch $net
  return $net
}

remove_fillers
set released_names {}
foreach inst [$block getInsts] {
  dict set released_names [$inst getName] 1
}
reserve_routing
global_route -start_incremental

# NEW CELLS
set new_insts {}
foreach cell [dict get $change new_cells] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [change_net $reference]
  }
  lappend new_insts $inst
}

# Registers take the scan flop of their drive; scan input, scan enable and clock follow placement.
set new_flops {}
foreach flop [dict get $change new_flops] {
  set master [scan_twin [dict get $flop master]]
  if {$master eq ""} {
    error "no scan flop for [dict get $flop master]"
  }
  # Written as the database writes the released registers' names, brackets escaped.
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} [dict get $flop name]]]
  dict for {pin reference} [dict get $flop pins] {
    [$inst findITerm $pin] connect [change_net $reference]
  }
  lappend new_insts $inst
  lappend new_flops [list $inst [dict get $flop clock]]
}

# RECONNECTED PINS
set old_nets {}
foreach pin [dict get $change rewired] {
  set iterm [[find_inst [dict get $pin instance]] findITerm [dict get $pin pin]]
  set old [$iterm getNet]
  touch $old
  lappend old_nets $old
  $iterm disconnect
  $iterm connect [change_net [dict get $pin net]]
}

# DEAD LOGIC
# Gates that drove only the reconnected pins go, and so on back through their inputs.
set removed 0
set removed_names {}
set pending [lmap net $old_nets { $net getName }]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  # A spare whose inputs a change took back from its tie cell stays where it is.
  if {$loads > 0 || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]
      || [string match spare_* [$driver getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      lappend pending [[$iterm getNet] getName]
    }
  }
  dict unset touched_nets [$net getName]
  lappend removed_names [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  incr removed
}

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, the released ones fixed, and the
# legalizer then takes the nearest free sites while every released cell stays locked.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set neighbours {}
set anchors {}
foreach inst $new_insts {
  set others {}
  set fixed {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $new_names [$neighbour getName]]} {
        lappend others $neighbour
      } else {
        lappend fixed [inst_center $neighbour]
      }
    }
  }
  dict set neighbours [$inst getName] $others
  dict set anchors [$inst getName] $fixed
}
set position {}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst $new_insts {
  foreach point [dict get $anchors [$inst getName]] {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
}
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
foreach inst $new_insts {
  dict set position [$inst getName] $middle
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set points [dict get $anchors [$inst getName]]
    foreach other [dict get $neighbours [$inst getName]] {
      lappend points [dict get $position [$other getName]]
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

# CLOCK AND SCAN ENABLE
# A new register joins the leaf net of the nearest released register on its clock, and takes that
# register's scan enable net.
proc nearest_register {inst clock} {
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e30
  foreach name [dict get $::change leaves $clock] {
    set other [find_inst $name]
    lassign [inst_center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
foreach item $new_flops {
  lassign $item inst clock
  set neighbour [nearest_register $inst $clock]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  touch [[$neighbour findITerm CLK] getNet]
  touch [[$neighbour findITerm SE] getNet]
  puts "ECO clock [$inst getName] on [[[$neighbour findITerm CLK] getNet] getName] beside [$neighbour getName]"
}

# SCAN CHAINS
# Each chain from its scan input, stage by stage through buffers, lockup latches and scan inputs.
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {CKINV*} [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc next_stage {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list $inst $iterm]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list $inst $iterm]
      } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}
set chains {}
for {set chain 0} {$chain < 12} {incr chain} {
  set stages {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set stage [next_stage $net]
    if {$stage eq ""} {
      break
    }
    lassign $stage inst iterm
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend stages [list $inst $iterm [clock_root [[$inst findITerm CLK] getNet]]]
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  lappend chains $stages
}
puts "ECO scan chains traced: [lmap stages $chains { llength $stages }] registers"

# The new registers of each clock go between two released neighbours of that clock in the chain
# that holds the register named by ECO_SCAN_CHAIN_OF, in nearest-neighbour order from the first.
set home [find_inst $::env(ECO_SCAN_CHAIN_OF)]
set chosen -1
for {set index 0} {$index < 12} {incr index} {
  foreach stage [lindex $chains $index] {
    if {[[lindex $stage 0] getName] eq [$home getName]} {
      set chosen $index
    }
  }
}
if {$chosen < 0} {
  error "no chain holds $::env(ECO_SCAN_CHAIN_OF)"
}
set stages [lindex $chains $chosen]
set by_clock {}
foreach item $new_flops {
  lassign $item inst clock
  dict lappend by_clock $clock $inst
}
set scan_ends {}
dict for {clock insts} $by_clock {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [inst_center $inst] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $insts]}]
    set y [expr {$y + $inst_y / [llength $insts]}]
  }
  set best -1
  set best_distance 1e30
  for {set index 0} {$index < [llength $stages] - 1} {incr index} {
    lassign [lindex $stages $index] before before_iterm before_clock
    lassign [lindex $stages [expr {$index + 1}]] after after_iterm after_clock
    if {$before_clock ne $clock || $after_clock ne $clock} {
      continue
    }
    lassign [inst_center $before] before_x before_y
    set distance [expr {abs($before_x - $x) + abs($before_y - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "chain $chosen has no two neighbouring registers on $clock"
  }
  lassign [lindex $stages $best] before
  lassign [lindex $stages [expr {$best + 1}]] after after_iterm
  set order {}
  set left $insts
  set current $before
  while {[llength $left] > 0} {
    lassign [inst_center $current] current_x current_y
    set next ""
    set next_distance 1e30
    foreach inst $left {
      lassign [inst_center $inst] inst_x inst_y
      set distance [expr {abs($inst_x - $current_x) + abs($inst_y - $current_y)}]
      if {$distance < $next_distance} {
        set next $inst
        set next_distance $distance
      }
    }
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set current $next
  }
  set scan_net [$after_iterm getNet]
  touch $scan_net
  foreach inst $order {
    [$inst findITerm SI] connect $scan_net
    set scan_net [[$inst findITerm QN] getNet]
  }
  $after_iterm disconnect
  $after_iterm connect $scan_net
  touch $scan_net
  lappend scan_ends "[$after getName]/SI"
  puts "ECO scan chain $chosen: [llength $order] registers on $clock between [$before getName] and [$after getName]"
}
set lengths {}
foreach stages $chains {
  lappend lengths [llength $stages]
}
lset lengths $chosen [expr {[lindex $lengths $chosen] + [llength $new_flops]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "ECO scan chains: registers $shortest to $longest"
if {$longest > 500 || $longest > 1.1 * $shortest} {
  error "scan chains of $shortest to $longest registers leave the target of 500 and 10%"
}

# SETUP ON THE NEW LOGIC
# Synthesis sized the new gates for its own estimate, so their slews, fanouts and late paths are
# repaired with every released cell held as it is: only new cells are sized, and new buffers go in.
# The repair leaves the clock tree and the released cells' places alone.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[dict exists $released_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -skip_last_gasp -skip_cell_moves -skip_gate_cloning -skip_pin_swap -skip_remap -skip_vt_swap
foreach inst [$block getInsts] {
  if {[dict exists $released_names [$inst getName]]} {
    $inst setDoNotTouch 0
  } else {
    dict set new_names [$inst getName] 1
  }
}
legalize_new

# HOLD ON THE TOUCHED ENDS
# Each end that the change touched gets buffers before its pin until it meets the hold margin at the
# fast corner. Released ends are left alone.
estimate_parasitics -placement
set ends {}
foreach pin [dict get $change rewired] {
  lappend ends "[dict get $pin instance]/[dict get $pin pin]"
}
foreach item $new_flops {
  lappend ends "[[lindex $item 0] getName]/D" "[[lindex $item 0] getName]/SI"
}
lappend ends {*}$scan_ends
set hold_buffers 0
foreach end $ends {
  for {set round 0} {$round < 6} {incr round} {
    set pin [get_pins $end]
    set slack [get_property $pin slack_min]
    if {$slack >= $::env(HOLD_MARGIN)} {
      break
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name eco_hold -net_name eco_hold_net]
    dict set new_names [$buffer getName] 1
    incr hold_buffers
    estimate_parasitics -placement
  }
}
legalize_new

# ROUTING
# Wires of the touched released nets go, and the incremental route and the detailed router route them
# and the new nets again.
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The router's final congestion table must show no overflow, as in the released route.
set report $::env(REPORTS)/congestion_eco.rpt
file delete $report
tee -variable log [list global_route -congestion_report_file $report -end_incremental -verbose -allow_congestion]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)$} $log -> horizontal vertical total]} {
  error "the incremental route printed no congestion table"
}
if {$total != 0} {
  error "the incremental route leaves an overflow of $total tracks"
}

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set drc_report $::env(REPORTS)/eco_route_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1
set report [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers != 0} {
  error "$markers router violations after the ECO route, listed in $drc_report"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released_names [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added
  }
}
puts "ECO cells added $added (logic [llength [dict get $change new_cells]], registers [llength $new_flops], repair [expr {$added - [llength $new_insts] - $hold_buffers}], hold buffers $hold_buffers), removed $removed, nets touched [dict size $touched_nets]"
save_stage 6_final
set listing [open $::env(REPORTS)/eco_removed.txt w]
puts $listing [join [lsort $removed_names] \n]
close $listing

# PARASITICS AND REPORTS
# As for the released top: extraction after the database and DEF are written.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/6_final.spef
read_spef $::env(RESULTS)/6_final.spef
read_sdc $::env(SDC_FILE)
report_stage 6_final
foreach end $ends {
  set pin [get_pins $end]
  puts [format "ECO end %s setup %.1f hold %.1f ps" $end [get_property $pin slack_max] [get_property $pin slack_min]]
}

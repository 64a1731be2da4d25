source flow/kit.tcl
open_stage 3_2_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs and register files a tree of their own, clocked well ahead of
# the registers around them. Their clock pins come off before the tree and are hung on it after. A
# hardened block stays on, since the tree balances it by the insertion delay of its timing view.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(HARD_BLOCKS)} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# TREES
clock_tree_synthesis -max_skew $::env(CLOCK_SKEW)

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a copy of the nearest leaf cell of its clock, a buffer or an inverter of the
# leaf size, fed from the net above that leaf. The leaf keeps its load, and the macro is clocked with
# the registers' polarity and at their time.
proc leaf_cells {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      set registers 0
      foreach load [$out getITerms] {
        if {[[[$load getInst] getMaster] isSequential]} {
          set registers 1
          break
        }
      }
      if {$registers} {
        lappend leaves $inst
      }
      lappend nets $out
    }
  }
  return $leaves
}

set hung 0
foreach item $macro_clocks {
  lassign $item iterm root
  set leaves [leaf_cells $root]
  if {![llength $leaves]} {
    error "clock [$root getName] has no leaf cell for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set distance ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance eq "" || $gap < $distance} {
      set nearest $leaf
      set distance $gap
    }
  }
  set driver [odb::dbInst_create $block [$nearest getMaster] clkmacro_$hung]
  set net [odb::dbNet_create $block clkmacro_${hung}_out]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  [$driver findITerm Y] connect $net
  $iterm connect $net
  $driver setLocation $pin_x $pin_y
  $driver setPlacementStatus PLACED
  incr hung
  puts [format "Macro clock %s/%s fed by a copy of %s (%s), %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$nearest getName] [[$nearest getMaster] getName] [expr {$distance / double($dbu)}]]
}
global_connect
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Read again now that the clocks are propagated, so that the port budgets count from the registers'
# mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 4_1_cts_tree

# REPAIR
# Setup is repaired at the slow corner and hold at both, with the level's hold margin.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts

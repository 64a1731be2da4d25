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
# Each macro clock pin gets a buffer of its own, of the leaf size, fed from the net above the nearest
# leaf buffer of its clock. The leaf keeps its load, and the macro is clocked at the registers' time.
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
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

foreach item $macro_clocks {
  lassign $item iterm root
  set leaves [leaf_buffers $root]
  if {![llength $leaves]} {
    error "clock [$root getName] has no leaf buffer for [[$iterm getInst] getName]"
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
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  $iterm connect [[$nearest findITerm A] getNet]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [sta::find_pin $pin_name] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkmacro -net_name clkmacro
  puts [format "Macro clock %s fed beside %s, %.1f um away" $pin_name [$nearest getName] [expr {$distance / double($dbu)}]]
}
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

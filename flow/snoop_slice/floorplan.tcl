source flow/kit.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)

# CELL AREA
# Scan is inserted after the floorplan, so each plain flop counts at the area of its scan twin.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Scanned cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# OUTLINE
# The outline was sized at RTL freeze, from the scanned cell area of the first netlist at 54%
# utilization with the taps' share, and later netlists keep it: 79.11 um wide and twice as tall.
set utilization 0.54
set margin 1.08
set tap_distance 25
set row_halo 2.16
set die_width 79.11
set die_height [expr {2 * $die_width}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# MACROS
# Positions are asked one M4 track low, since place_macro moves each macro onto the tracks.
# Tag macros stand in two columns of two against the west and east edges of the northern part.
# The west column is mirrored so that every macro's pins face the central spine. The two macros of a
# column stand ten M4 tracks apart: a pin lies 48 nm inside the macro's edge, and the M4 obstruction
# of an abutting macro counts as wide metal, which needs 72 nm.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu) - 0.048}]
set tags [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
set stack_gap 0.48
foreach name $tags column {west west east east} level {0 1 0 1} {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {$core_top - ($level + 1) * $height - $level * $stack_gap}]
  if {$column eq "west"} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_right - $width}] $y] -orientation R0
  }
}

# The PLRU macro sits in the spine against the north edge, its pins facing west.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram7_64x28"} continue
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {($core_left + $core_right - $width) / 2}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] -orientation R0
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $row_halo -halo_width_y $row_halo
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(TAP_CELL)} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]
set tap_share [expr {$tap_area / $core_area}]
set share [expr {($cell_area + $macro_area + $tap_area) / $core_area}]
puts [format "Die %.2f x %.2f um, utilization %.2f%% (taps %.2f%%)" $die_width $die_height \
  [expr {100.0 * $share}] [expr {100.0 * $tap_share}]]

# The netlist must still fill the frozen outline near the planned share.
if {abs($share - $utilization) > 0.02} {
  error [format "floorplan: utilization %.2f%% is more than 2 points from %.0f%%" [expr {100.0 * $share}] \
    [expr {100.0 * $utilization}]]
}

save_stage 2_1_floorplan

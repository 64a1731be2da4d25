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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# OUTLINE
# The four slices stand in a row along the north with equal channels between them and half a channel at
# each end; the row sets the width, and the outline is 1.3 times as wide as it is tall. The logic band
# takes the rest of the height along the south.
set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "snoop_slice"} continue
  $inst getName
}]]
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set channel 10.0
set margin 1.08
set aspect 1.3
set row_width [expr {[llength $slices] * $slice_width + ([llength $slices] - 1) * $channel + $channel}]
set die_height [expr {ceil(($row_width + 2 * $margin) / $aspect / 2.7) * 2.7}]
set die_width [expr {$aspect * $die_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# SLICES
# u_slice0 to u_slice3 from west to east, pins facing the band. Positions are asked one M4 track low,
# since place_macro moves each block onto the tracks.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [expr {[microns [$core yMax]] - 0.048}]
set end_gap [expr {($core_right - $core_left - [llength $slices] * $slice_width - ([llength $slices] - 1) * $channel) / 2}]
set x [expr {$core_left + $end_gap}]
foreach name $slices {
  place_macro -macro_name $name -location [list $x [expr {$core_top - $slice_height}]] -orientation R0
  set x [expr {$x + $slice_width + $channel}]
}

# CHANNELS
# The placer would fill the channels between the slices and at both ends with logic, whose wires then
# overflow the horizontal layers at the channels' mouths. Soft blockages keep the placement out of
# them; the clock tree and repair may still put cells there.
set edges [list [$core xMin]]
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  lappend edges [$box xMin] [$box xMax]
  set slice_bottom [$box yMin]
}
lappend edges [$core xMax]
foreach {left right} $edges {
  set blockage [odb::dbBlockage_create $block $left $slice_bottom $right [$core yMax]]
  $blockage setSoft
}

# REGISTER FILES
# The spill and refetch queues stand between the stretches of the south edge that hold the metadata
# request and response pins, with their pins facing each other across a channel for the metadata arbiter,
# and clear of the port registers along the edge.
source flow/snoop_filter/interfaces.tcl
set stretches [south_stretches $south_interfaces $core_left $core_right]
set requests [dict get $stretches meta_req_]
set responses [dict get $stretches meta_rsp_]
set queues [lsort [lmap inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
set queue_channel 20.0
set pair_width $queue_channel
foreach name $queues {
  set pair_width [expr {$pair_width + [microns [[[$block findInst $name] getMaster] getWidth]]}]
}
set middle [expr {([tcl::mathop::+ {*}$requests] + [tcl::mathop::+ {*}$responses]) / 4}]
set queue_x [expr {$middle - $pair_width / 2}]
set queue_y [expr {$core_bottom + 10.0}]
foreach name $queues orientation {MY R0} {
  set master [[$block findInst $name] getMaster]
  place_macro -macro_name $name -location [list $queue_x $queue_y] -orientation $orientation
  set queue_x [expr {$queue_x + [microns [$master getWidth]] + $queue_channel}]
}

# TAPS
# Rows stop 2.16 um beside a macro and 6.48 um (24 rows) below and above it. The strip under the slices
# is then free of cells, rails and their vias, and leaves every horizontal layer to the wires from the
# slices' pins, which overflowed the global route where the band's logic reached the slices.
set row_halo 2.16
set row_halo_y 6.48
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $row_halo -halo_width_y $row_halo_y

# UTILIZATION
set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macros" : "cells"}]
  dict incr area $kind [expr {[$master getWidth] * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "Die %.2f x %.2f um, cells %.1f%% and macros %.1f%% of the core" \
  $die_width $die_height [expr {100 * [dict get $area cells] / $core_area}] \
  [expr {100 * [dict get $area macros] / $core_area}]]

save_stage 2_1_floorplan

source flow/kit.tcl
open_stage $::env(PLACE_START)

# DENSITY
# Cells may fill the free rows up to ten points over their own share of them, and to 40% at least.
# A lower target spreads sparse logic, such as the top's band, over the whole core and stretches its
# paths (the host input path missed by 134 ps at the share alone). At 50% the band packed under the
# middle slices, and the wires to the slices' pins overflowed the horizontal layers there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set density [expr {min(0.9, max(0.4, $cell_area / $row_area + 0.1))}]
puts [format "Cells take %.1f%% of the rows; placement density %.2f" [expr {100 * $cell_area / $row_area}] $density]

# FIRST PLACEMENT
global_placement -skip_io -density $density

# PORTS AND SCAN
source flow/$::env(DESIGN)/pins.tcl
buffer_ports
global_connect

# Every net between a port and its buffer is held, so that no repair removes the buffer or puts logic at
# the port. Without this, timing-driven placement replaced the top's apb_pwdata[17] buffer by an inverter,
# which the tree stage's repair then merged into an AO22, and sign-off found logic at the port.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $::env(CLOCKS) [$bterm getName]] >= 0} {
    continue
  }
  $net setDoNotTouch 1
}

# TIMING-DRIVEN PLACEMENT
# Cells swell until routes need at most 90% of the tracks, which leaves room for the clock tree and the
# hold buffers that come after. A level may also keep free sites beside every cell: the top's band
# packed under the middle slices overflowed M2 and M4 by a track or two at global route, however its
# grid and density were set, until its cells stood apart.
reserve_routing
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $density

# INPUT BUFFERS
# The placer may pull an input port's buffer across the die toward its load. The wire between pin and
# buffer is held from repair, and at 268 um the port's driving cell gave the buffer 0.38 ns of slew at SS,
# over the 0.32 ns limit (the top's scan_in[57] to a slice in the east). A buffer more than 150 um from
# its pin goes back to the pin, and repair buffers its output net instead.
set far_limit [expr {150 * $dbu}]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $::env(CLOCKS) [$bterm getName]] >= 0} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$buffer getBBox]
  if {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y) <= $far_limit} {
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$box dx])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$box dy])}]
  puts [format "Input buffer %s of %s moved %.1f um back to its pin" [$buffer getName] [$bterm getName] \
    [expr {double(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / $dbu}]]
  $buffer setLocation $x $y
}

# CLOCK GATES
# Each gate goes to the mean place of the registers that it clocks, so that its branch of the tree
# stays short; the placer had left some of the slice's queue gates 50 um from their words. The
# legalizer then finds the gate a site nearby.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "clock gate [$inst getName] clocks no placed register"
  }
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getBBox] dx])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getBBox] dy])}]
  incr moved
}
puts "Clock gates placed at their registers: $moved"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 3_1_place_gp

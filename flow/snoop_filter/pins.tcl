# SCAN PORTS AND CHAINS
# The top's own chains run along the band from its ports on the west edge.
set scan_edge left
source flow/scan_stitch.tcl

# SOUTH EDGE
source flow/snoop_filter/interfaces.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set south {}
dict for {prefix stretch} [south_stretches $south_interfaces 0 [expr {[$die xMax] / double($dbu)}]] {
  set names [lmap bterm [$block getBTerms] {
    if {![string match $prefix* [$bterm getName]]} continue
    $bterm getName
  }]
  set_io_pin_constraint -pin_names $names -region bottom:[join $stretch -]
  lappend south {*}$names
}

# WEST EDGE
# APB, clocks, resets and test sit on the stretch of the west edge beside the band, below the slices.
set band_top [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "snoop_slice"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set west [lmap bterm [$block getBTerms] {
  if {[$bterm getName] in $south || [$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
set_io_pin_constraint -pin_names $west -region left:0-$band_top
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude top:* -exclude right:*

# RELEASED PINS
# Every signal pin goes where the level's table puts it ($pin_table, read from a released routed DEF),
# since the chip's floorplan was built against that abstract.
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set dbu [$block getDbUnitsPerMicron]
set table [open $pin_table]
set placed {}
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] name layer x y width height
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name of the released pins is not a port of [$block getName]"
  }

  # The shapes are made directly, since place_pin takes a centre, and a pin of odd width in database
  # units (the M6 pins are 69) then grows by one unit.
  set shape [lmap value [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] \
    [expr {$y + $height / 2}]] { expr {round($value * $dbu)} }]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] {*}$shape
  $pin setPlacementStatus PLACED
  dict set placed $name [list $layer $shape]
}
close $table

# Each signal port must stand on its released shape.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed $name]} {
    error "pins: port $name has no released place"
  }
  set shapes [concat {*}[lmap pin [$bterm getBPins] {
    lmap box [$pin getBoxes] { list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }]]
  if {$shapes ne [list [dict get $placed $name]]} {
    error "pins: $name stands at $shapes, not at its released [dict get $placed $name]"
  }
}
puts "Placed [dict size $placed] signal pins at their released places"

read_db $::env(RESULTS)/6_final.odb

# ABSTRACT
# Every layer that the top uses is closed over its whole area.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# SUPPLY STRAPS
# The abstract takes the supply pins from the M9 straps alone, which the grid names as its pins. The
# straps of the supply layers are listed here, so that the M8 mesh can be added to the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers $::env(SUPPLY_LAYERS)
set handle [open $::env(STRAPS_OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} continue
      puts $handle [format "%s %s %s %.3f %.3f %.3f %.3f" [$net getName] [$net getSigType] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      incr count
    }
  }
}
close $handle
if {!$count} {
  error "handoff lef: no supply straps on $layers"
}
puts "Supply straps on $layers: $count"

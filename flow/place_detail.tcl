source flow/kit.tcl
open_stage 3_1_place_gp

# REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose

# SUPPLY
# With every cell on its row, each supply net must be one piece from the pins down to the rails.
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# CELLS
# Standard cells without taps, by threshold voltage (the suffix of the master's name), against the
# specification's count and the 32% bound on SLVT.
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  dict incr counts total
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr counts $flavour
  if {[$master isSequential]} {
    dict incr counts registers
  }
}
set total [dict get $counts total]
set share {}
foreach flavour {L R SL} {
  lappend share [format "%s %.1f%%" $flavour [expr {100.0 * ([dict exists $counts $flavour] ? [dict get $counts $flavour] : 0) / $total}]]
}
puts "CELLS $::env(DESIGN) $total standard cells, [dict get $counts registers] registers; [join $share {, }]"

save_stage 3_2_place

# CONGESTION
# A trial global route of the saved placement, for its overflow by layer; nothing of it is kept.
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt

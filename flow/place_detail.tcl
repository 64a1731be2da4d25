source flow/kit.tcl
open_stage 3_1_place_gp

# REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 3_2_place

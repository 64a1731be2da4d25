source flow/kit.tcl
open_stage 2_2_scan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 and M6 straps carry the supply across the block, and the M6
# straps are the pins at which the top's M7 straps join it. The straps stand 2.7 um apart: at 5.4 the
# static drop at the workload's power reached 1.28% against the slice's 0.5%, most of it at the PLRU
# macro, whose M4 bars took their current from too few straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORIES
# Their supplies are M4 bars across the whole macro; the M5 straps pass over and drop vias onto them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid memories -layers {M4 M5}

# The PLRU macro draws two thirds of a tag macro's power (3.6 against 5.6 mW in the workload) through 9
# supply bars against the tag macro's 56, and with the core's straps over it alone it stayed the worst of
# the slice, 0.61% down. M5 straps of its own, 1.08 um apart, join its bars to the M6 pins.
define_pdn_grid -name plru -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid plru -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid plru -layers {M4 M5}
add_pdn_connect -grid plru -layers {M5 M6}

pdngen

save_stage 2_3_pdn

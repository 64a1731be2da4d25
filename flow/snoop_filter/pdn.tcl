source flow/kit.tcl
open_stage 2_2_scan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 serve the band, as in the slices. M7 straps cross the
# whole die and meet the slices' M6 pins, and the mesh on M8 and M9 joins them; its M9 straps are the
# pins of the top, and the bumps stand on them. With M7 at 10.8 um and M8 at the pitch of M9, the
# estimate of the drop from the bumps, with 35 mW in each slice, was 3.6% on VDD and 4.7% on VSS
# against the top's 2.5%, the worst at the register files and in the south of the band, where no VSS
# bump stands within 25 um and the current climbs to the bumps on the vertical straps. M7 now stands
# four times as dense (its widest strap is 0.544 um) and M8 twice, for 1.1% and 2.2% by the same
# estimate. M9 keeps its places, which the bumps follow. The band's M5 and M6 keep their pitch of
# 5.4 um, since at 2.7 the via stacks down to the rails took the last horizontal tracks under the
# slices.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 to M7 and from M8 to M9 take wider cut pitches, since the kit's rules space those cuts
# further apart than the generated arrays do.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice's M6 pins meet the M7 straps that pass over it.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells snoop_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# REGISTER FILES
# Their supplies are M4 bars across the macro. M5 and M6 straps at half the band's pitch cross them and
# feed the M7 straps, since each file draws more than the logic around it.
define_pdn_grid -name queues -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid queues -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
add_pdn_connect -grid queues -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage 2_3_pdn

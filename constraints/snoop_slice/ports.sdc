# PORT ELECTRICAL
# Abstract views are written with abstract_view set, because a view would count
# the driver of the clock port into every arc and the top drives the pins itself.
if {![info exists abstract_view] || !$abstract_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# BUDGETS
# Each delay is the top's share of the clk period, counted from the mean clock
# arrival at the slice's own registers. The slice keeps the rest, less the
# setup uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc slice_budget {direction share ports} {
  global outside clk_period
  set_${direction}_delay {*}$outside -max [expr {$share * $clk_period}] $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

# LOOKUP
slice_budget input 0.60 [get_ports {lk_valid lk_op* lk_line* lk_tag* lk_ifid*}]
slice_budget output 0.60 [get_ports lk_credit]

# PENDING EVENTS
slice_budget input 0.60 [get_ports {ack_* mr_* dv_*}]
slice_budget output 0.60 [get_ports rl_*]

# HOST RESULT
slice_budget output 0.60 [get_ports -filter "direction == output" hr_*]
slice_budget input 0.50 [get_ports hr_ready]

# DEVICE RESULT
slice_budget output 0.60 [get_ports -filter "direction == output" dr_*]
slice_budget input 0.50 [get_ports dr_ready]

# BACK-INVALIDATE
slice_budget output 0.60 [get_ports -filter "direction == output" bi_*]
slice_budget input 0.50 [get_ports bi_ready]

# METADATA CHANNEL
slice_budget output 0.60 [get_ports -filter "direction == output" mq_*]
slice_budget input 0.50 [get_ports mq_ready]

# CONTROL AND STATUS
slice_budget input 0.60 [get_ports {tracking_lost init_start inj_arm inj_macro* inj_double inj_bit_a* inj_bit_b*}]
slice_budget output 0.60 [get_ports {init_done idle ecc_corrected ecc_uncorrectable proto_err inj_done}]
slice_budget input 0.60 [get_ports {pc_valid pc_set*}]
slice_budget output 0.60 [get_ports pc_ready]

# MEMORY TEST
slice_budget input 0.30 [get_ports -filter "direction == input" bist_*]
slice_budget output 0.50 [get_ports bist_fail*]

# RESET
slice_budget input 0.50 [get_ports rst_n]

# SCAN
slice_budget input 0.60 [get_ports {test_mode scan_en scan_in*}]
slice_budget output 0.60 [get_ports scan_out*]

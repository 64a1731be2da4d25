# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports -filter "direction == output" host_*]
set_load 10 [get_ports -filter "direction == output" {dev_* meta_* apb_* scan_out*}]

# BUDGETS
# Delays count from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# HOST LINK
set host_in [get_ports -filter "direction == input" host_*]
set host_out [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_edge -max 400 $host_in
set_input_delay {*}$core_edge -min 0 $host_in
set_output_delay {*}$core_edge -max 400 $host_out
set_output_delay {*}$core_edge -min 0 $host_out

# DEVICE FABRIC
set device_in [get_ports -filter "direction == input" dev_*]
set device_out [get_ports -filter "direction == output" dev_*]
set_input_delay {*}$core_edge -max 500 $device_in
set_input_delay {*}$core_edge -min 0 $device_in
set_output_delay {*}$core_edge -max 500 $device_out
set_output_delay {*}$core_edge -min 0 $device_out

# MEMORY CONTROLLER
set memory_in [get_ports -filter "direction == input" meta_*]
set memory_out [get_ports -filter "direction == output" meta_*]
set_input_delay {*}$core_edge -max 550 $memory_in
set_input_delay {*}$core_edge -min 0 $memory_in
set_output_delay {*}$core_edge -max 550 $memory_out
set_output_delay {*}$core_edge -min 0 $memory_out

# APB
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_edge -max 5000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 5000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# SCAN
# The tester gets a fifth of the clk period at each end of a chain.
set scan_in [get_ports {test_mode scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core_edge -max [expr {0.20 * $clk_period}] $scan_in
set_input_delay {*}$core_edge -min 0 $scan_in
set_output_delay {*}$core_edge -max [expr {0.20 * $clk_period}] $scan_out
set_output_delay {*}$core_edge -min 0 $scan_out

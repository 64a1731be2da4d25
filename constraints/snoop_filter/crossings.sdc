# CLK AND PCLK
# pclk is asynchronous to clk. The APB crossing samples its held words only
# under a synchronized handshake, which takes at least one period of the
# sampling clock, so each path between the domains is bounded below the
# faster period and the clock latencies are left out.
# Bounded crossing, core half to pclk half.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
# Bounded crossing, pclk half to core half.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# rst_n and presetn are asynchronous. In mission mode each reaches only the
# first stage of its two-flop synchronizers, and in test mode every flop
# through the bypass.
# The bound needs a start point, so each reset port gets an input delay of 0
# against both clocks that it enters; the bound then replaces the period.
set_input_delay 0 -clock clk [get_ports {rst_n presetn}]
set_input_delay 0 -clock pclk -add_delay [get_ports {rst_n presetn}]
# Bounded asynchronous reset inputs.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $reset_bound
# No hold check against an asynchronous input.
set_false_path -hold -from [get_ports {rst_n presetn}]

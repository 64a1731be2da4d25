# The tester shifts both clocks at 10 ns.
set clk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# TEST CONTROL
# Scan shift: the resets come straight from the tester.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# The tester moves the resets and the chains half a period away from the
# clock edges, and a chain that passes between the domains does so through a
# lockup latch, so both bounds are half the shift period.
set crossing_bound 5000
set reset_bound 5000
source [file join [file dirname [info script]] crossings.sdc]

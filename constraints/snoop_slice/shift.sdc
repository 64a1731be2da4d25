# The tester shifts at 10 ns.
set clk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# TEST CONTROL
# The slice reads no test_mode, because its reset arrives synchronized and the
# top holds the bypass.
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

set clk_period 1111
source [file join [file dirname [info script]] clocks.sdc]

# TEST CONTROL
# The slice reads no test_mode, because its reset arrives synchronized and the
# top holds the bypass.
# Mission mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

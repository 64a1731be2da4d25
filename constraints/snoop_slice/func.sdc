set clk_period 1111
source [file join [file dirname [info script]] clocks.sdc]

# TEST CONTROL
# Mission mode: the reset bypass is off.
set_case_analysis 0 [get_ports test_mode]
# Mission mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

set clk_period 1111
source [file join [file dirname [info script]] clocks.sdc]

# TEST CONTROL
# The march runs at speed with the functional ports live and the BIST muxes
# switching, so nothing else is cut. The slice reads no test_mode, because its
# reset arrives synchronized and the top holds the bypass.
# BIST is no scan test: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

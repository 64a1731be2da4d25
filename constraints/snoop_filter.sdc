# The flow closes the top at the mission period with test_mode and scan_en
# left free, so the scan enable gets its buffer tree and shift paths get hold
# repair.
set clk_period 1111
source [file join [file dirname [info script]] snoop_filter/clocks.sdc]
source [file join [file dirname [info script]] snoop_filter/ports.sdc]

set crossing_bound 1000
set reset_bound 1000
source [file join [file dirname [info script]] snoop_filter/crossings.sdc]

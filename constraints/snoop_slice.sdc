# The flow closes the slice at the mission period with test_mode and scan_en
# left free, so the scan enable gets its buffer tree and shift paths get hold
# repair.
set clk_period 1111
source [file join [file dirname [info script]] snoop_slice/clocks.sdc]
source [file join [file dirname [info script]] snoop_slice/ports.sdc]

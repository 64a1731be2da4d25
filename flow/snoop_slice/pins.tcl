# SCAN PORTS AND CHAINS
set scan_edge bottom
source flow/scan_stitch.tcl

# RELEASED PINS
# Every port sits on the south edge, which faces the top's logic band. The placer spread them by their
# loads, four tracks apart at least, so a new netlist moved them. Release 1.2's routed slice, the same
# as 1.0's, gives the table.
set pin_table flow/snoop_slice/pins_released.tsv
source flow/released_pins.tcl

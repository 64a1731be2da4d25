# SCAN PORTS AND CHAINS
# The top's own chains run along the band from its ports on the west edge.
set scan_edge left
source flow/scan_stitch.tcl

# RELEASED PINS
# The placer had spread the pins along the south and west stretches by their loads, so a new netlist
# moved them. Release 1.0's routed top gives the table.
set pin_table flow/snoop_filter/pins_released.tsv
source flow/released_pins.tcl

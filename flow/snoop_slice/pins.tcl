# SCAN PORTS AND CHAINS
set scan_edge bottom
source flow/scan_stitch.tcl

# OTHER PORTS
# Every port sits on the south edge, which faces the top's logic band.
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude left:* -exclude right:*

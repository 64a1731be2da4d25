# SCAN PORTS AND CHAINS
set scan_edge bottom
source flow/scan_stitch.tcl

# OTHER PORTS
# Every port sits on the south edge, which faces the top's logic band. At the default two tracks apart
# the pins gathered at the two corners, and the top's wires into neighbouring slices overflowed the
# horizontal layers at the channel mouths; four tracks spread them along the edge.
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude left:* -exclude right:* \
  -min_distance 4 -min_distance_in_tracks

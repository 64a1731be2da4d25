source flow/kit.tcl
set ::clock_tree_built 1
open_stage 5_2_route

# FILL
# Every gap in the rows gets a filler, since the kit's rules want the rows whole. Decap cells are left
# out, because laid after routing they can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_3_fill

# SLICE MACROS
# Read after the mode's constraints wherever the slices are timed as their netlists, as in flat timing
# and the hand-off's constraints. The slices' SRAMs come with a typical view only, so they carry twice
# the derate, as in the slice's own constraints. The top's own flow and sign-off read the slices'
# timing views, where no SRAM is seen.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

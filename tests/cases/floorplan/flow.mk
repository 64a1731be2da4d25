snoop_slice_LAYERS = M2-M7
snoop_slice_CLOCK_LAYERS = M4-M7
snoop_filter_LAYERS = M2-M7
snoop_filter_CLOCK_LAYERS = M4-M7

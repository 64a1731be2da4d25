set row_halo 0

set utilization 0.60
set row_halo 1.0

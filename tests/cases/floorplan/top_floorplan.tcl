set row_halo 0
set channel 15.0
set aspect 1.5

set row_halo 1.0
set channel 4.0
set aspect 1.3

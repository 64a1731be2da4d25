name,figure,value
snoop_slice,bench_bist_cycles,2685
snoop_slice,bench_device_lookups_per_kcycle,995.9
snoop_slice,bench_host_hit_cycles,10
snoop_slice,bench_host_lookups_per_kcycle,996
snoop_slice,cell_area_um2,3794.26
snoop_slice,core_area_um2,12008.8
snoop_slice,die_area_um2,12516.8
snoop_slice,excepted_endpoints,0
snoop_slice,exceptions,3
snoop_slice,hold_slack_ns,0.011156
snoop_slice,period_ns,1.111
snoop_slice,power_mw,35.0581
snoop_slice,setup_slack_ns,0.06383
snoop_slice,synth_cells,22183
snoop_slice,timed_endpoints,32637
snoop_slice,wire_length_um,156960

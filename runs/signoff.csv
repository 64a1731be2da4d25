name,figure,value
snoop_filter,bench_bist_cycles,2685
snoop_filter,bench_device_lookups_per_kcycle,995.9
snoop_filter,bench_host_hit_cycles,10
snoop_filter,bench_host_lookups_per_kcycle,996
snoop_filter,cell_area_um2,4620.05
snoop_filter,core_area_um2,99164.6
snoop_filter,die_area_um2,100541
snoop_filter,excepted_endpoints,3360
snoop_filter,exceptions,12
snoop_filter,hold_slack_ns,0.009733
snoop_filter,max_delays_ns,6
snoop_filter,period_ns,1.111
snoop_filter,power_mw,149.857
snoop_filter,setup_slack_ns,0.05658
snoop_filter,synth_cells,25931
snoop_filter,timed_endpoints,37387
snoop_filter,wire_length_um,402045
snoop_slice,bench_bist_cycles,2685
snoop_slice,bench_device_lookups_per_kcycle,995.9
snoop_slice,bench_host_hit_cycles,10
snoop_slice,bench_host_lookups_per_kcycle,996
snoop_slice,cell_area_um2,3970.59
snoop_slice,core_area_um2,12008.8
snoop_slice,die_area_um2,12516.8
snoop_slice,excepted_endpoints,0
snoop_slice,exceptions,3
snoop_slice,hold_slack_ns,0.009075
snoop_slice,period_ns,1.111
snoop_slice,power_mw,31.9069
snoop_slice,setup_slack_ns,0.053152
snoop_slice,synth_cells,22293
snoop_slice,timed_endpoints,32796
snoop_slice,wire_length_um,171390

name,figure,value
vlsu_tile,bench_cycles,4848
vlsu_tile,bench_spread_stride_elements_per_cycle,31.93
vlsu_tile,bench_unit_stride_elements_per_cycle,32.01
vlsu_tile,cell_area_um2,3813.17
vlsu_tile,core_area_um2,7255.94
vlsu_tile,die_area_um2,7636.65
vlsu_tile,excepted_endpoints,0
vlsu_tile,exceptions,2
vlsu_tile,hold_slack_ns,0.02175
vlsu_tile,period_ns,1.25
vlsu_tile,power_mw,4.33385
vlsu_tile,setup_slack_ns,0.086363
vlsu_tile,synth_cells,21186
vlsu_tile,timed_endpoints,14770
vlsu_tile,wire_length_um,242985

name,figure,value
vlsu_tile,bench_cycles,4848
vlsu_tile,bench_spread_stride_elements_per_cycle,31.93
vlsu_tile,bench_unit_stride_elements_per_cycle,32.01
vlsu_tile,cell_area_um2,3796.63
vlsu_tile,core_area_um2,7117.78
vlsu_tile,die_area_um2,7497.31
vlsu_tile,excepted_endpoints,0
vlsu_tile,exceptions,2
vlsu_tile,hold_slack_ns,0.023681
vlsu_tile,period_ns,1.25
vlsu_tile,power_mw,4.31537
vlsu_tile,setup_slack_ns,0.040382
vlsu_tile,synth_cells,21000
vlsu_tile,timed_endpoints,14790
vlsu_tile,wire_length_um,243643
vlsu_top,bench_cycles,4848
vlsu_top,bench_spread_stride_elements_per_cycle,31.93
vlsu_top,bench_unit_stride_elements_per_cycle,32.01
vlsu_top,cell_area_um2,4749.29
vlsu_top,core_area_um2,76380.7
vlsu_top,die_area_um2,77237.5
vlsu_top,excepted_endpoints,840
vlsu_top,exceptions,14
vlsu_top,hold_slack_ns,0.01531
vlsu_top,max_delays_ns,2
vlsu_top,period_ns,1.25
vlsu_top,power_mw,45.3192
vlsu_top,setup_slack_ns,0.022211
vlsu_top,synth_cells,22516
vlsu_top,timed_endpoints,26458
vlsu_top,wire_length_um,349070

name,figure,value
vlsu_tile,bench_cycles,4848
vlsu_tile,bench_spread_stride_elements_per_cycle,31.93
vlsu_tile,bench_unit_stride_elements_per_cycle,32.01
vlsu_tile,cell_area_um2,3828.34
vlsu_tile,core_area_um2,7117.78
vlsu_tile,die_area_um2,7497.31
vlsu_tile,excepted_endpoints,0
vlsu_tile,exceptions,2
vlsu_tile,hold_slack_ns,0.025056
vlsu_tile,period_ns,1.25
vlsu_tile,power_mw,4.14289
vlsu_tile,setup_slack_ns,0.077674
vlsu_tile,synth_cells,21185
vlsu_tile,timed_endpoints,14790
vlsu_tile,wire_length_um,244139
vlsu_tile_tag_gate,bench_cycles,4848
vlsu_tile_tag_gate,bench_spread_stride_elements_per_cycle,31.93
vlsu_tile_tag_gate,bench_unit_stride_elements_per_cycle,32.01
vlsu_tile_tag_gate,cell_area_um2,3828.34
vlsu_tile_tag_gate,core_area_um2,7117.78
vlsu_tile_tag_gate,die_area_um2,7497.31
vlsu_tile_tag_gate,excepted_endpoints,0
vlsu_tile_tag_gate,exceptions,2
vlsu_tile_tag_gate,hold_slack_ns,0.023329
vlsu_tile_tag_gate,period_ns,1.25
vlsu_tile_tag_gate,power_mw,4.14401
vlsu_tile_tag_gate,setup_slack_ns,0.07805
vlsu_tile_tag_gate,synth_cells,21042
vlsu_tile_tag_gate,timed_endpoints,14794
vlsu_tile_tag_gate,wire_length_um,244205
vlsu_top,bench_cycles,4848
vlsu_top,bench_spread_stride_elements_per_cycle,31.93
vlsu_top,bench_unit_stride_elements_per_cycle,32.01
vlsu_top,cell_area_um2,4739.05
vlsu_top,core_area_um2,76380.7
vlsu_top,die_area_um2,77237.5
vlsu_top,excepted_endpoints,840
vlsu_top,exceptions,14
vlsu_top,hold_slack_ns,0.015231
vlsu_top,max_delays_ns,2
vlsu_top,period_ns,1.25
vlsu_top,power_mw,43.0808
vlsu_top,setup_slack_ns,0.068644
vlsu_top,synth_cells,22386
vlsu_top,timed_endpoints,26458
vlsu_top,wire_length_um,358304
vlsu_top_fanout_buffer,bench_cycles,4848
vlsu_top_fanout_buffer,bench_spread_stride_elements_per_cycle,31.93
vlsu_top_fanout_buffer,bench_unit_stride_elements_per_cycle,32.01
vlsu_top_fanout_buffer,cell_area_um2,4804.55
vlsu_top_fanout_buffer,core_area_um2,76380.7
vlsu_top_fanout_buffer,die_area_um2,77237.5
vlsu_top_fanout_buffer,excepted_endpoints,840
vlsu_top_fanout_buffer,exceptions,14
vlsu_top_fanout_buffer,hold_slack_ns,0.016006
vlsu_top_fanout_buffer,max_delays_ns,2
vlsu_top_fanout_buffer,period_ns,1.25
vlsu_top_fanout_buffer,power_mw,43.2835
vlsu_top_fanout_buffer,setup_slack_ns,0.087719
vlsu_top_fanout_buffer,synth_cells,22516
vlsu_top_fanout_buffer,timed_endpoints,26458
vlsu_top_fanout_buffer,wire_length_um,350449

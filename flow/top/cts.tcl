source flow/common.tcl
source flow/top/settings.tcl
source flow/top/query.tcl
set_thread_count $threads

load_stage 4_detail_place $repair_corners

estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_synthesis]
report_cts -out_file $reports_dir/cts.txt

# port budgets again, now from the tree's mean arrival
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_stage 5_cts
report_tile_clocks $reports_dir/5_cts_tiles.txt
save_stage 5_cts

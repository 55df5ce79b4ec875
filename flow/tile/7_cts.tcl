source flow/common.tcl
source flow/tile/settings.tcl

load_stage 6_place $repair_corners
unset_dont_use $hold_delay_cells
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

report_stage 7_cts
save_stage 7_cts

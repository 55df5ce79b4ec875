source flow/common.tcl
source flow/top/settings.tcl
set_thread_count $threads

read_views slow
read_lef $tile_lef
if {[file exists $tile_lib]} { read_liberty $tile_lib }
read_db $result_dir/3_global_place.odb
read_sdc $top_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# reports
set reports $result_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/4_setup.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/4_failing.tsv
check_routability -report_file $reports/4_congestion.rpt

write_db $result_dir/4_detail_place.odb
write_def $result_dir/4_detail_place.def

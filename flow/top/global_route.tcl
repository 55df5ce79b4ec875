source flow/common.tcl
source flow/top/settings.tcl
set_thread_count $threads

load_stage 5_cts $repair_corners

# Global routing stops on overflow, which is judged here and never carried
# into detailed routing.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $reports_dir/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 6_groute_before_repair

# No design repair here: the global routes meet every slew and load limit,
# and on them it buffered 12,000 nets at and over the tiles, which no limit
# asks for, and overflowed the spine.
# Hold is repaired on placement estimates. The global routes price the
# clock tree about 80 ps later at the top's registers than the extracted
# routed tree, and hold repair on them put 2,600 buffers on the bank outputs
# for skew that routing never gave.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
detailed_placement
global_route -end_incremental
check_placement
global_connect
check_supplies

estimate_parasitics -global_routing
tee -quiet -file $reports_dir/6_groute_layers.txt {report_wire_length -summary -global_route}
report_stage 6_groute

# Nothing after this stage repairs timing, so detailed routing starts only
# with hold met and setup within reach.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < $route_setup_floor || $hold < 0} {
  error [format "setup %.1f and hold %.1f ps at global route: not routed further" $setup $hold]
}

save_stage 6_groute

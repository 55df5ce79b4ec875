source flow/common.tcl
source flow/top/settings.tcl
source flow/top/query.tcl
set_thread_count $threads

load_stage 5_cts $repair_corners

# Global routing stops on overflow, which is judged here and never carried
# into detailed routing.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $reports_dir/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 6_groute_before_repair

# Only setup is repaired on the global routes. Design repair on them
# buffered 12,000 nets at and over the tiles that met every limit, and
# overflowed the spine. They also price the clock tree about 80 ps later at
# the top's registers than the extracted routed tree, and hold repair on
# them put 2,600 buffers on the bank outputs for skew that routing never
# gave. Slew, load and hold are repaired on placement estimates instead.
# Setup repair pads hold as well (buffers named hold<N>), at ends that miss
# it on the global routes. Behind the streams' control gates, whose clock
# wires run up to 150 um to the link's counters, that put 7 to 9 hold
# buffers (up to 270 ps at SS) before the command counts, so the pads of
# each setup repair are taken out again and hold is repaired on placement
# estimates.
proc hold_pads {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { lappend names [$inst getName] }
  }
  return $names
}

proc remove_new_pads {before} {
  set pads {}
  foreach name [hold_pads] {
    if {$name ni $before} { lappend pads $name }
  }
  puts "hold pads of setup repair on global routes: [llength $pads] taken out"
  if {[llength $pads]} { remove_buffers [get_cells $pads] }
}

# the first setup repair keeps to the cells of the failing paths
global_route -start_incremental
set pads [hold_pads]
repair_timing -setup -setup_margin $setup_margin {*}[tool_options groute_first_repair_timing]
estimate_parasitics -placement
remove_new_pads $pads

# The tree moves clock gates away from the logic of their enables, and the
# scan chains stitched behind it join far branches now and then. Nets of
# 120 to 140 um that the router led along M2 and M3 came out with twice the
# slew of their placement estimates, over the limit of 320 ps.
# The hold buffers stay out of this repair: as repeaters they strung nine
# HB1xp67 on the wire from ret_ready[3] to a stream's clock gate, 700 ps
# short of setup.
set max_wire_length 100
set_dont_use $hold_delay_cells
repair_design -max_wire_length $max_wire_length
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
strip_buffers
detailed_placement
global_route -end_incremental

# The wire-length buffers and hold repair above land on paths that the first
# setup repair had closed (a retire path of stream 3 lost 60 ps), so setup is
# repaired once more on the updated global routes. Its hold pads go as above,
# and hold is repaired on placement parasitics, with these buffers joining
# the strips too. Hold is then measured again on placement parasitics.
global_route -start_incremental
estimate_parasitics -global_routing
set pads [hold_pads]
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
remove_new_pads $pads
repair_timing -hold -hold_margin $hold_margin
strip_buffers
detailed_placement
global_route -end_incremental
estimate_parasitics -placement
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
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

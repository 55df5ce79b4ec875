source flow/common.tcl
source flow/top/settings.tcl
set_thread_count $threads

load_stage 6_groute $repair_corners

detailed_route -output_drc $reports_dir/7_droute_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# saved ahead of extraction, which drops the router's patches
save_stage 7_droute

extract_stage 7_droute
report_stage 7_droute

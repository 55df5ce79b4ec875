source flow/common.tcl
source flow/tile/settings.tcl

load_stage 8_groute $repair_corners

detailed_route -output_drc $reports_dir/9_droute_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# saved ahead of extraction, which drops the router's patches
save_stage 9_droute

extract_stage 9_droute
report_stage 9_droute

source flow/common.tcl
source flow/tile/settings.tcl

load_stage 6_place
file mkdir $reports_dir
set block [ord::get_db_block]

# cells and area
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} { continue }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

# slow-corner setup with the flow constraints, ideal clocks
estimate_parasitics -placement
set summary [format "cells %d\ncell_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.2f\nsetup_wns_ps %s\nsetup_tns_ps %s" \
  $cells $area $core_area [expr {100 * $area / $core_area}] \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/place_setup.txt
report_checks -path_delay max -format end -group_path_count 200 > $reports_dir/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.txt
check_setup -verbose > $reports_dir/place_check_setup.txt

# A trial global route shows where the crossbar crowds the lower layers. Its
# routes are not kept.
tee -quiet -file $reports_dir/place_congestion.txt {global_route -allow_congestion -verbose}
tee -quiet -file $reports_dir/place_layers.txt {report_wire_length -summary -global_route}

set stream [open $reports_dir/place_summary.txt w]
puts $stream $summary
close $stream
puts $summary

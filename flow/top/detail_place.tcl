source flow/common.tcl
source flow/top/settings.tcl
source flow/spares.tcl
set_thread_count $threads

read_views slow
read_lef $tile_lef
if {[file exists $tile_lib]} { read_liberty $tile_lib }
read_db $results_dir/3_global_place.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
spare_fix
improve_placement
check_placement

# reports
set reports $results_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
set flavours {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
puts "cells $cells, by flavour $flavours"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/4_setup.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/4_failing.tsv
check_routability -report_file $reports/4_congestion.rpt

write_db $results_dir/4_detail_place.odb
write_def $results_dir/4_detail_place.def

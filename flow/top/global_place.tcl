source flow/common.tcl
source flow/top/settings.tcl
source flow/top/query.tcl
source flow/scan.tcl
set_thread_count $threads

read_views slow
read_lef $tile_lef
if {[file exists $tile_lib]} { read_liberty $tile_lib }
read_db $result_dir/2_power.odb
read_sdc $top_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc region {name x0 y0 x1 y1 insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  foreach inst $insts { $region addInst $inst }
}

# each slice in the spine beside its tile: the root gate at the clock pin,
# the port registers along the spine-facing edge
foreach tile [tile_instances] {
  set index [tile_index $tile]
  set box [$tile getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {$index >= 4} {
    set edge [expr {[ord::dbu_to_microns [$box yMin]] - $tile_halo_y}]
    set depth [expr {-$slice_depth}]
  } else {
    set edge [expr {[ord::dbu_to_microns [$box yMax]] + $tile_halo_y}]
    set depth $slice_depth
  }

  set gate [root_gate $tile]
  set clock_x [lindex [pin_center [$tile findITerm clk]] 0]
  set rows [expr {$depth > 0 ? 2 * $row_height : -2 * $row_height}]
  region slice${index}_gate [expr {$clock_x - $gate_reach}] [expr {min($edge, $edge + $rows)}] \
    [expr {$clock_x + $gate_reach}] [expr {max($edge, $edge + $rows)}] [list $gate]

  # the two regions must not overlap, since a site belongs to one region only
  set registers [slice_registers $tile]
  set inner [expr {$edge + $rows}]
  region slice${index} $x0 [expr {min($inner, $edge + $depth)}] $x1 [expr {max($inner, $edge + $depth)}] $registers
  puts [format "slice %d: %s, %d registers" $index [$gate getName] [llength $registers]]
}

buffer_ports -buffer_cell $port_buffer

global_placement -timing_driven -density $place_density -random_seed $place_seed

# four chains by location, the configuration clock's flops on a chain of their own
set core_flops [scan_flops clk]
set config_flops [scan_flops cfg_clk]
scan_stitch $core_flops [lmap chain [lrange $scan_chains 0 end-1] { string cat scan_in\[$chain\] }] \
  [lmap chain [lrange $scan_chains 0 end-1] { string cat scan_out\[$chain\] }] $sync_first_stages
scan_stitch $config_flops [list scan_in\[[lindex $scan_chains end]\]] \
  [list scan_out\[[lindex $scan_chains end]\]] $sync_first_stages

write_db $result_dir/3_global_place.odb
write_def $result_dir/3_global_place.def

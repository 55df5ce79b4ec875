source flow/common.tcl
source flow/top/settings.tcl
source flow/top/query.tcl
source flow/scan.tcl
source flow/spares.tcl
set_thread_count $threads

read_views slow
read_lef $tile_lef
if {[file exists $tile_lib]} { read_liberty $tile_lib }
read_db $results_dir/2_power.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

buffer_ports -buffer_cell $port_buffer

# bank ports' buffers into their strips
set block [ord::get_db_block]
set die_h [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach port [$block getBTerms] {
  if {![string match bank_* [$port getName]]} { continue }
  set edge [expr {[ord::dbu_to_microns [[$port getBBox] yMin]] > $die_h / 2 ? "north" : "south"}]
  foreach iterm [[$port getNet] getITerms] { [$block findGroup strip_$edge] addInst [$iterm getInst] }
}

# Repair inside placement buffers the long wires of its early rounds, while
# the cells are still spread out, and keeps these buffers. Repair on the
# final places (detailed placement stage) needs a third as many.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

# four chains by location, the configuration clock's flops on a chain of their own
set core_flops [scan_flops clk]
set config_flops [scan_flops cfg_clk]
scan_stitch $core_flops [lmap chain [lrange $scan_chains 0 end-1] { string cat scan_in\[$chain\] }] \
  [lmap chain [lrange $scan_chains 0 end-1] { string cat scan_out\[$chain\] }] $sync_first_stages
scan_stitch $config_flops [list scan_in\[[lindex $scan_chains end]\]] \
  [list scan_out\[[lindex $scan_chains end]\]] $sync_first_stages

# The chains took the scan outputs over from the buffers that the ports got
# before stitching, so each scan output gets a buffer again, at its pin.
set core_x0 [[$block getCoreArea] xMin]
foreach chain $scan_chains {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set chain_net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out${chain}_buffer]
  set net [odb::dbNet_create $block scan_out${chain}_port]
  $port disconnect
  $port connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $chain_net
  set box [$port getBBox]
  $buffer setLocation [expr {max([$box xMin], $core_x0)}] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# spare groups, after the chains so that none joins one
set strips [dict create]
foreach edge {south north} {
  dict set strips $edge [lindex [[$block findRegion strip_$edge] getBoundaries] 0]
}
set south_top [[dict get $strips south] yMax]
set north_bottom [[dict get $strips north] yMin]
set spine {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} { continue }
  if {$spine eq {}} { set spine [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  lassign $spine x0 y0 x1 y1
  set spine [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lassign $spine x0 y0 x1 y1
set spine_groups [expr {max(1, round([ord::dbu_to_microns [expr {$x1 - $x0}]] / $spare_spine_pitch))}]
set next [spare_grid $x0 $y0 $x1 $y1 $spine_groups 1 0]
foreach edge {south north} {
  set box [dict get $strips $edge]
  set next [spare_grid [$box xMin] [$box yMin] [$box xMax] [$box yMax] $spare_strip_groups 1 $next strip_$edge]
}
global_connect

write_db $results_dir/3_global_place.odb
write_def $results_dir/3_global_place.def

source flow/common.tcl
source flow/tile/settings.tcl

read_views slow
read_verilog $netlist
link_design $design_name
read_sdc $sdc_file
set_dont_use $dont_use_cells

# netlist against the area that sized the outline
set block [ord::get_db_block]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match DFFHQN* [$master getName]]} { incr flop_count }
}
puts [format "netlist: %d cells, %.1f um2, %d flops; outline sized for %.1f um2 and %d flops" \
  [llength [$block getInsts]] $cell_area $flop_count $tile_cell_area $tile_flop_count]
if {abs($cell_area / $tile_cell_area - 1) > $area_tolerance \
    || abs(double($flop_count) / $tile_flop_count - 1) > $area_tolerance} {
  error "the netlist no longer matches tile_cell_area and tile_flop_count in flow/common.tcl"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $tile_die_width $tile_die_height] \
  -core_area [list $tile_margin $tile_margin \
    [expr {$tile_margin + $tile_core_width}] [expr {$tile_die_height - $tile_margin}]]

# tracks on the tile's own layers only
source $track_script
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
    odb::dbTrackGrid_destroy $grid
  }
}

set core [$block getCoreArea]
puts [format "die %.3f x %.3f um (%.4f:1), core %.1f um2, %d rows" \
  $tile_die_width $tile_die_height [expr {$tile_die_width / $tile_die_height}] \
  [expr {[$core dx] * [$core dy] / 1e6}] [llength [$block getRows]]]

save_stage 1_floorplan

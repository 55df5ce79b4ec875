source flow/common.tcl
source flow/top/settings.tcl
source flow/top/query.tcl
source flow/scan.tcl
set_thread_count $threads

read_views slow
read_lef $tile_lef
if {[file exists $tile_lib]} { read_liberty $tile_lib }
read_verilog $top_netlist
link_design vlsu_top
read_sdc $sdc_file
set_dont_use $dont_use_cells

# die from the tile outline
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tile_master]
set tile_w [ord::dbu_to_microns [$master getWidth]]
set tile_h [ord::dbu_to_microns [$master getHeight]]

set tile_pitch [snap_up [expr {$tile_w + $channel_width}] $tile_grid_x]
set tile_x0 [snap_up $side_margin $tile_grid_x]
set die_w [snap_up [expr {2 * $tile_x0 + 3 * $tile_pitch + $tile_w}] $tile_grid_x]

set core_y0 [expr {$core_inset_rows * $row_height}]
set south_y [expr {$core_y0 + $strip_rows * $row_height + $tile_halo_y}]
set north_y [snap_up [expr {$south_y + $tile_h + $spine_height}] $tile_grid_y]
set core_y1 [snap_up [expr {$north_y + $tile_h + $tile_halo_y + $strip_rows * $row_height}] $row_height]
set die_h [expr {$core_y1 + $core_inset_rows * $row_height}]
set core_x0 [expr {20 * $site_width}]
set core_x1 [expr {$core_x0 + floor(($die_w - 2 * $core_x0) / $site_width + 1e-6) * $site_width}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $track_script

puts [format "die %.3f x %.3f um, tile pitch %.3f um, channel %.3f um, spine %.3f um" \
  $die_w $die_h $tile_pitch [expr {$tile_pitch - $tile_w}] [expr {$north_y - $south_y - $tile_h}]]

# tiles: 4 to 7 north in R0, 0 to 3 south mirrored, so that bank ports face the die edges
foreach inst [tile_instances] {
  set index [tile_index $inst]
  set x [expr {$tile_x0 + ($index % 4) * $tile_pitch}]
  if {$index >= 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s tile %d at %.3f %.3f %s" [$inst getName] $index \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

# bank ports in front of their tile pins
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match bank_* $name]} { continue }
  set pin [port_tile_pin $port]
  if {$pin eq ""} { error "port $name reaches no tile pin" }
  set box [$pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set layer [pin_layer $pin]
  if {[tile_index [$pin getInst]] >= 4} {
    set y [expr {$die_h - $edge_pin_depth / 2}]
  } else {
    set y [expr {$edge_pin_depth / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] $edge_pin_depth]
}

# sequencer side on the west end of the spine
set spine_y0 [expr {$south_y + $tile_h}]
set sequencer {}
foreach pattern $sequencer_ports {
  foreach port [get_ports $pattern] { lappend sequencer [get_name $port] }
}
set_io_pin_constraint -pin_names $sequencer -region left:$spine_y0-$north_y
place_pins -hor_layers $spine_pin_layers -ver_layers M5
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} { error "port [$port getName] is not placed" }
}

# rows around the tiles, taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

scan_swap_flops $scan_enable

proc region {name x0 y0 x1 y1 insts {type INCLUSIVE}} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $type
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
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

# The strips take the bank ports' buffers and nothing else. Left open, they
# drew spine registers and adders under the die edge, 70 um from their logic.
set strip_height [expr {$strip_rows * $row_height}]
region strip_south $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $strip_height}] {} EXCLUSIVE
region strip_north $core_x0 [expr {$core_y1 - $strip_height}] $core_x1 $core_y1 {} EXCLUSIVE

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def

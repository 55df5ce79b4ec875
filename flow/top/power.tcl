source flow/common.tcl
source flow/top/settings.tcl
source flow/top/query.tcl
set_thread_count $threads

read_views slow
read_lef $tile_lef
read_db $results_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# rails and spine straps
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_spine_pitch / 2 - $m7_width}] \
  -pitch $m7_spine_pitch -offset $m7_spine_offset

# bump rows on M8 and bump columns on M9, a band of strap pairs under each;
# offsets count to the centre of the first VDD strap
proc strap_band {layer width spacing pairs start end} {
  set band [expr {$pairs * 2 * ($width + $spacing) - $spacing}]
  for {set center $::bump_offset} {$center < $end} {set center [expr {$center + $::bump_pitch}]} {
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing \
      -pitch [expr {2 * ($width + $spacing)}] -offset [expr {$center - ($band - $width) / 2 - $start}] \
      -number_of_straps $pairs -extend_to_boundary
  }
}
strap_band M8 $m8_width $m8_spacing $m8_pairs $core_y0 $core_y1
strap_band M9 $m9_width $m9_spacing $m9_pairs $core_x0 $core_x1
add_pdn_stripe -grid top -layer M8 -width $m8_mid_width -spacing $m8_spacing -pitch $bump_pitch \
  -offset [expr {$bump_pitch - ($m8_mid_width + $m8_spacing) / 2 - $core_y0}]

# the port strips lie between bump rows, so each gets an M8 pair of its own
set strip_south [expr {$core_y0 + $strip_rows * $row_height / 2}]
set strip_north [expr {$core_y1 - $strip_rows * $row_height / 2}]
add_pdn_stripe -grid top -layer M8 -width $strip_m8_width -spacing $strip_m8_spacing \
  -pitch [expr {$strip_north - $strip_south}] -offset [expr {$strip_south - ($strip_m8_width + $strip_m8_spacing) / 2 - $core_y0}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# tile straps at the positions that the tile's own drop analysis is fed from
define_pdn_grid -name tiles -macro -cells $tile_master -grid_over_boundary -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width [dict get $tile_m7_straps width] \
  -spacing [dict get $tile_m7_straps spacing] -pitch [dict get $tile_m7_straps pitch] \
  -offset [dict get $tile_m7_straps offset]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results_dir/2_power.$net.rpt
}

write_db $results_dir/2_power.odb
write_def $results_dir/2_power.def

source flow/common.tcl
source flow/tile/settings.tcl

load_stage 2_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# the M6 straps are the tile's supply pins, where the top's M7 straps land
define_pdn_grid -name tile -pins M6 -starts_with POWER
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Feed points for the tile's own IR analysis: each M6 strap of a net where
# the top's M7 strap of the same net crosses it.
set block [ord::get_db_block]
set feeds [open $results_dir/feed_points.toml w]
puts $feeds "\[power.sources\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} { continue }
      set y [expr {([$wire yMin] + [$wire yMax]) / 2 / 1000.0}]
      foreach x [tile_m7_centers $net_name] {
        if {$x * 1000 > [$wire xMin] && $x * 1000 < [$wire xMax]} {
          lappend points [format {["M6", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} { error "no M7 strap crosses an M6 strap of $net_name" }
  puts $feeds "$net_name = \[\n  [join [lsort -dictionary $points] ",\n  "],\n\]"
  puts "$net_name: [llength $points] feed points"
}
close $feeds

save_stage 3_grid

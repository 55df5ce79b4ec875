# platform
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {R L SL}
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set site asap7sc7p5t
set track_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# liberty by corner
set corner_tags {slow SS fast FF typical TT}
proc cell_libraries {corner} {
  set tag [dict get $::corner_tags $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

proc read_views {corner} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach lib [cell_libraries $corner] { read_liberty $lib }
}

# cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
# The hold buffers of the kit are freed again after the tree. Each gives more
# delay in less area than BUFx2, which hold repair took some 1,700 times in
# the tile, where the area is held to the utilization band.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
# a filler of every threshold flavour, so that each gap can match its neighbours' implant
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# spare cell groups
# Every group holds these, named spare_<group>_<kind>, in two rows: gates
# below, flops, clock gate and tie cell above. An AND-OR or OR-AND inverting
# gate with an inverter stands for the two-to-one mux that the kit lacks, and
# XOR2x2 is smaller than XOR2x1.
set spare_prefix spare_
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  inv3 INVx3_ASAP7_75t_R
  buf2 BUFx2_ASAP7_75t_R
  buf4 BUFx4f_ASAP7_75t_R
  flop0 DFFHQNx1_ASAP7_75t_R
  flop1 DFFHQNx1_ASAP7_75t_R
  icg ICGx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}
set spare_upper_row {flop0 flop1 icg tie}

# routing
set min_routing_layer M2
set min_clock_layer M4

# tile outline
# The routed tile fills 54% of its core: the synthesized cells with every flop
# grown to its scan twin, then the clock tree, repair buffers and taps as
# tile_growth, measured on a routed run near the target.
set tile_cell_area 3117.4
set tile_flop_count 3503
set scan_flop_growth 0.0729
set tile_growth 0.142
set tile_utilization 0.54
set tile_aspect 1.5
set tile_margin 1.08

# The M1 to M7 pitches all divide 0.576 um and two rows are 0.54 um. The
# core keeps whole sites, so its east margin can be up to a site wider.
set tile_step_x 0.576
set tile_step_y 0.54
set site_width 0.054

set tile_routed_area [expr {($tile_cell_area + $tile_flop_count * $scan_flop_growth) * (1 + $tile_growth)}]
set tile_core_area [expr {$tile_routed_area / $tile_utilization}]
set tile_margin_sum [expr {2 * $tile_margin * ($tile_aspect + 1)}]
set tile_die_height [expr {($tile_margin_sum + sqrt($tile_margin_sum ** 2 \
  - 4 * $tile_aspect * (4 * $tile_margin ** 2 - $tile_core_area))) / (2 * $tile_aspect)}]

# the outline on the row and track grids, aspect within 1%, nearest the target
set tile_rows [expr {int(round($tile_die_height / $tile_step_y))}]
set tile_best {}
for {set rows [expr {$tile_rows - 3}]} {$rows <= $tile_rows + 3} {incr rows} {
  set height [format %.3f [expr {$rows * $tile_step_y}]]
  set width [format %.3f [expr {round($tile_aspect * $height / $tile_step_x) * $tile_step_x}]]
  if {abs($width / $height / $tile_aspect - 1) > 0.01} { continue }
  set core_width [expr {floor(($width - 2 * $tile_margin) / $site_width + 1e-6) * $site_width}]
  set miss [expr {abs($tile_routed_area / ($core_width * ($height - 2 * $tile_margin)) - $tile_utilization)}]
  if {$tile_best eq {} || $miss < [lindex $tile_best 0]} { set tile_best [list $miss $width $height] }
}
lassign $tile_best _ tile_die_width tile_die_height
set tile_core_width [expr {floor(($tile_die_width - 2 * $tile_margin) / $site_width + 1e-6) * $site_width}]

# M7 straps over every tile
# The top lays pairs of VDD and VSS straps over each tile at these positions
# from the tile's lower left corner, the same in R0 and MX. The tile's own IR
# analysis is fed only where these cross its M6 straps.
set tile_m7_pairs 5
set tile_m7_width 0.544
set tile_m7_spacing 0.544
set m7_pitch 0.064
set tile_m7_pitch [format %.3f [expr {floor($tile_die_width / $tile_m7_pairs / $m7_pitch) * $m7_pitch}]]
set tile_m7_first [expr {round(($tile_die_width - ($tile_m7_pairs - 1) * $tile_m7_pitch) / 2 / $m7_pitch) * $m7_pitch}]
# as pdngen counts them: offset to the centre of the first VDD strap, spacing between the edges of a pair
set tile_m7_straps [dict create width $tile_m7_width spacing $tile_m7_spacing pitch $tile_m7_pitch \
  offset [format %.3f [expr {$tile_m7_first - ($tile_m7_spacing + $tile_m7_width) / 2}]] nets {VDD VSS}]

proc tile_m7_centers {net} {
  set shift [expr {($::tile_m7_width + $::tile_m7_spacing) / 2}]
  if {$net eq "VDD"} { set shift [expr {-$shift}] }
  set centers {}
  for {set pair 0} {$pair < $::tile_m7_pairs} {incr pair} {
    lappend centers [format %.3f [expr {$::tile_m7_first + $pair * $::tile_m7_pitch + $shift}]]
  }
  return $centers
}

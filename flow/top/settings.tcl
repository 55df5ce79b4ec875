source flow/stages.tcl

# inputs and results
set top_netlist [setting TOP_NETLIST build/synth/vlsu_top/synth.v]
set sdc_file [setting TOP_SDC constraints/vlsu_top.flow.sdc]
set tile_lef [setting TILE_LEF build/pnr/vlsu_tile/vlsu_tile.lef]
set tile_lib [setting TILE_LIB build/pnr/vlsu_tile/vlsu_tile_slow.lib]
set results_dir [setting TOP_RESULTS build/pnr/vlsu_top]
set reports_dir $results_dir/reports
set max_routing_layer M7
set threads [setting THREADS 4]

# the tile's view of each corner lies beside its slow one
proc block_libraries {corner} {
  set lib [string map [list _slow.lib _$corner.lib] $::tile_lib]
  if {![file exists $lib]} { error "no $corner view of the tile: $lib" }
  return [list $lib]
}

# floorplan
set tile_master vlsu_tile
set channel_width 4.608
set side_margin 4.608
# The sequencer's 424 pins need 23.3 um of west edge. Global routing of the
# placed top has no overflow from 23.76 um up, and from 25.92 um up no area
# asks for more than its capacity.
set spine_height 25.92
set strip_rows 6
# the outer rails stay clear of the bank pins at the die edge, or their vias are blocked
set core_inset_rows 2
# no rows in the channels and beside the outer tiles: the top's logic lives in the spine and strips
set tile_halo_x 4.608
set tile_halo_y 0.54
set row_height 0.27
set site_width 0.054

# M1 to M7 tracks all meet every 0.576 um in x, and the rows repeat every 0.27 um in y
set tile_grid_x 0.576
set tile_grid_y 0.27

set spine_pin_layers {M4 M6}
set edge_pin_depth 0.4
set sequencer_ports {cmd_* ret_* cfg_* scan_* clk rst_n}

# scan
set scan_enable scan_en
set scan_chains {0 1 2 3}
set sync_first_stages {*stage1_q*}

# slices
set slice_depth 4.32
set gate_reach 2.16

# power
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 20.0
set power_sources signoff/vlsu_top.power.toml
set m9_width 3.6
set m9_pairs 2
set m9_spacing 1.2
set m8_width 1.6
set m8_pairs 4
set m8_spacing 1.2
# a single pair halfway between bump rows keeps the M7 runs over the tiles short
set m8_mid_width 1.6
# the spine's rails reach M7 through M5 and M6 straps at the tile's own pitch,
# since a strong cell on a bare rail 10 um from a strap drops over 10 mV
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spine_pitch 21.6
set m7_spine_offset 2.0
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set strip_m8_width 0.48
set strip_m8_spacing 0.1

# drop estimate at the typical corner: each tile at the load its own grid is sized on, above full load
set ir_supply 0.7
set ir_tile_mw 7.5
set ir_activity 0.15

# placement
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.55
set place_seed 1
# spare groups along the middle of the spine, and evenly in each strip
set spare_spine_pitch 25.0
set spare_strip_groups 8

# clock tree, and the buffer tree of scan_en
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 70
set scan_tree_buffer BUFx4_ASAP7_75t_R
set scan_tree_fanout 16

# timing repair, at the slow corner for setup and at both for hold
# Hold repair pads nearly every scan link (QN to the next SI) up to the margin,
# so the margin sets much of the cell count. At 15 ps the routed top kept 5 to
# 13 ps of hold at the fast corner, and 25 ps cost 2,300 more buffers.
set repair_corners {slow fast}
set setup_margin 20
set hold_margin 15
set eco_rounds 3
set extraction_blocks [list $tile_lef]
# Sign-off reads the hold from scan_in[0] into the first flop of chain 0 under
# the margin, where the flow's timer reads it above, so the repair stage
# cannot see it. Its record times the path for comparison.
set eco_watched {{hold scan_in[0]}}

# routing
set route_adjustment 0.25
set route_setup_floor -25

# metal-only change
# A new cell takes a spare no farther than the reach from the pins it joins,
# and an inverter or buffer its stronger drive above the load limit, counted
# from pin capacitance and the platform's signal wire estimate.
set spare_reach 31.6
set change_clock clk
set change_weak_load 8.0
set change_wire_capacitance 0.173
set change_route_tries 3

# stages
set stages {1_floorplan 2_power 3_global_place 4_detail_place 5_cts 6_groute 7_droute 8_finish 9_eco}
set first_tree_stage 5_cts
set first_routed_stage 7_droute

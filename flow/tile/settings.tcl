source flow/stages.tcl

# inputs and results
set design_name vlsu_tile
set netlist [setting NETLIST build/synth/vlsu_tile/synth.v]
set sdc_file [setting SDC_FILE constraints/vlsu_tile.flow.sdc]
set results_dir [setting RESULTS_DIR build/pnr/vlsu_tile]
set reports_dir [setting REPORTS_DIR $results_dir/reports]
set max_routing_layer M6

# floorplan
# The netlist may differ from the area that sized the outline by this share
# before the outline must be derived again.
set area_tolerance 0.03

# pins
set pin_layer M5
set pin_corner_space 2.0
set pin_spacing_tracks 6
set pin_middle_width 6.0
set bank_count 8
set stream_count 4

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set typical_supply 0.7
set power_sources signoff/vlsu_tile.power.toml
set full_load_activity 0.2

# scan
set scan_enable scan_en
set scan_inputs scan_in
set scan_outputs scan_out
set scan_chains 6
set scan_clock clk
set sync_first_stages {*stage1_q*}

# placement
set place_density uniform
set place_seed 1
# spare groups, a regular grid over the core
set spare_columns 4
set spare_rows 3

# clock tree
# M5 stands for the clock wires, at 19 ohm/um against the 51 ohm/um that the
# platform assumes. The skew bound keeps the port registers near the mean
# arrival that the port budgets count from. A slew of 70 ps at the slow corner
# is about 45 ps at the typical one, where sign-off allows 60.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 70

# timing repair, at the slow corner for setup and at both for hold
set repair_corners {slow fast}
set setup_margin 20
set hold_margin 25
set eco_rounds 3
set extraction_blocks {}

# routing
set route_adjustment 0.25
set route_setup_floor -25

# metal-only change
# A new cell takes a spare no farther than the reach from the pins it joins,
# and an inverter or buffer its stronger drive above the load limit, counted
# from pin capacitance and the platform's signal wire estimate.
set spare_reach 27.4
set change_clock clk
set change_weak_load 8.0
set change_wire_capacitance 0.173
set change_route_tries 3

# stages
set stages {1_floorplan 2_pins 3_grid 4_taps 5_scan 6_place 7_cts 8_groute 9_droute 10_finish 11_eco}
set first_tree_stage 7_cts
set first_routed_stage 9_droute

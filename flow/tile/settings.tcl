proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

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

proc load_stage {stage} {
  foreach lib [cell_libraries slow] { read_liberty $lib }
  read_db $::results_dir/$stage.odb
  read_sdc $::sdc_file
  source $::rc_script
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
}

proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
  }
  if {$loose} { error "$loose supply pins are on no net" }
}

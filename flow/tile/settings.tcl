proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

# Options that only some layout tools take come from a hook file, named in
# FLOW_HOOKS, that may redefine this.
proc tool_options {command} {
  return {}
}
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }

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

# routing
set route_adjustment 0.25
set route_setup_floor -25

# stages behind the clock tree, and those with detailed routes
proc stage_has_tree {stage} {
  return [expr {$stage ni {1_floorplan 2_pins 3_grid 4_taps 5_scan 6_place}}]
}

proc stage_is_routed {stage} {
  return [expr {$stage in {9_droute 10_finish}}]
}

# Extraction alone does not annotate the timer: the SPEF is read back.
proc extract_stage {stage} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::results_dir/$stage.spef
  read_spef $::results_dir/$stage.spef
}

# Behind the tree the constraints are read with clock_tree_built set, so that
# the port budgets count from the tree's mean arrival.
proc load_stage {stage {corners slow}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [cell_libraries $corner] { read_liberty -corner $corner $lib }
    }
  } else {
    foreach lib [cell_libraries $corners] { read_liberty $lib }
  }
  read_db $::results_dir/$stage.odb
  if {[stage_has_tree $stage]} { set ::clock_tree_built 1 }
  read_sdc $::sdc_file
  if {[stage_has_tree $stage]} { set_propagated_clock [all_clocks] }
  source $::rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
  write_verilog $::results_dir/$stage.v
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

# cells, utilization and slack at each corner, with the worst paths
proc report_stage {stage} {
  file mkdir $::reports_dir
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set lines [list "cells $cells" [format "cell_area_um2 %.1f" $area] [format "core_area_um2 %.1f" $core_area] \
    [format "utilization_pct %.2f" [expr {100 * $area / $core_area}]]]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    lappend lines "setup_wns_ps_$corner [sta::format_time [sta::worst_slack_scene $scene max] 1]" \
      "setup_tns_ps_$corner [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]" \
      "hold_wns_ps_$corner [sta::format_time [sta::worst_slack_scene $scene min] 1]"
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::reports_dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::reports_dir/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports_dir/${stage}_electrical.txt
  if {[stage_has_tree $stage]} { report_clock_skew > $::reports_dir/${stage}_skew.txt }

  set stream [open $::reports_dir/${stage}_summary.txt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}

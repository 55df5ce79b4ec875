proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

# Options that only some layout tools take come from a hook file, named in
# FLOW_HOOKS, that may redefine this.
proc tool_options {command} {
  return {}
}

# settings of the session that only some layout tools take, after each load
proc tool_settings {} {}
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }

# Each level lists its stages in order, and names the first behind the clock
# tree and the first with detailed routes.
proc stage_has_tree {stage} {
  return [expr {[lsearch $::stages $stage] >= [lsearch $::stages $::first_tree_stage]}]
}

proc stage_is_routed {stage} {
  return [expr {[lsearch $::stages $stage] >= [lsearch $::stages $::first_routed_stage]}]
}

# liberty of the level's blocks, by corner; none unless the level has blocks
proc block_libraries {corner} {
  return {}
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
      foreach lib [concat [cell_libraries $corner] [block_libraries $corner]] { read_liberty -corner $corner $lib }
    }
  } else {
    foreach lib [concat [cell_libraries $corners] [block_libraries $corners]] { read_liberty $lib }
  }
  read_db $::results_dir/$stage.odb
  if {[stage_has_tree $stage]} { set ::clock_tree_built 1 }
  read_sdc $::sdc_file
  if {[stage_has_tree $stage]} { set_propagated_clock [all_clocks] }
  source $::rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
  if {[stage_has_tree $stage]} { unset_dont_use $::hold_delay_cells }
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  tool_settings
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

# cells, utilization beside the blocks and slack at each corner, with the worst paths
proc report_stage {stage} {
  file mkdir $::reports_dir
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set block_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set block_area [expr {$block_area + [$master getWidth] * [$master getHeight] / 1e6}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6 - $block_area}]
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

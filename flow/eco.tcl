# Repair of a routed level on its extracted parasitics. The stages before
# repair on placement and global-route parasitics, which price routed wires
# differently, so the routed database is held to the flow's own margins here.

proc eco_load {stage} {
  load_stage $stage $::repair_corners
  foreach corner $::repair_corners { read_spef -corner $corner $::results_dir/$stage.spef }
}

# endpoints under the margins: setup at the first corner, hold at each
proc eco_short_ends {} {
  set ends {}
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::setup_margin -corner [lindex $::repair_corners 0]]
  foreach path $paths { lappend ends [list setup [lindex $::repair_corners 0] [get_full_name [$path pin]]] }
  foreach corner $::repair_corners {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::hold_margin -corner $corner]
    foreach path $paths { lappend ends [list hold $corner [get_full_name [$path pin]]] }
  }
  return $ends
}

proc eco_end_slack {check corner name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports $name] }
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set path [find_timing_paths -path_delay $delay -to $pin -corner $corner]
  if {$path eq ""} { error "no $check path to $name at $corner" }
  return [sta::time_sta_ui [$path slack]]
}

proc eco_electrical {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set count 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {\(VIOLATED\)} $line]} { incr count }
  }
  close $stream
  return $count
}

# cell master and location, and each net's pins, to find what repair changed
proc eco_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc eco_round {stage} {
  set reports $::reports_dir
  file mkdir $reports
  set ends [eco_short_ends]
  set before [dict create]
  foreach end $ends { dict set before $end [eco_end_slack {*}$end] }
  set electrical_before [eco_electrical $reports/${stage}_electrical_before.txt]
  report_stage ${stage}_before
  puts "eco: [llength $ends] endpoints under the margins, $electrical_before electrical violations"

  lassign [eco_snapshot] cells_before nets_before
  remove_fillers
  global_route -start_incremental
  if {$electrical_before} { repair_design }
  if {[lsearch -index 0 $ends setup] >= 0} {
    repair_timing -setup -setup_margin $::setup_margin {*}[tool_options eco_repair_timing]
  }
  if {[lsearch -index 0 $ends hold] >= 0} {
    repair_timing -hold -hold_margin $::hold_margin {*}[tool_options eco_hold_repair]
  }

  # only new and resized cells move in legalization
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst isFixed]} { continue }
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # nets whose pins changed or moved lose their wires, so that only they are routed again
  lassign [eco_snapshot] cells_after nets_after
  set moved {}
  foreach name [dict keys $cells_after] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [dict get $cells_after $name]} {
      lappend moved $name
    }
  }
  set moved_set [dict create]
  foreach name $moved { dict set moved_set $name 1 }
  set removed 0
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} { incr removed }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved_set [[$iterm getInst] getName]]} { set changed 1; break }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental
  puts "eco: [llength $moved] cells new, resized or moved, $removed removed, $rerouted nets routed again"

  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1 \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
  filler_placement $::fill_cells
  global_connect
  check_placement
  check_supplies
  set antennas [check_antennas -report_file $reports/${stage}_antenna.txt]
  if {$antennas} { error "$antennas antenna violations" }
  drt::check_drc -output_file $reports/${stage}_check_drc.rpt

  # timed again on the new extraction, at each corner
  save_stage $stage
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::results_dir/$stage.spef
  foreach corner $::repair_corners { read_spef -corner $corner $::results_dir/$stage.spef }
  set electrical_after [eco_electrical $reports/${stage}_electrical.txt]

  set stream [open $reports/${stage}_ends.txt w]
  puts $stream [format "%-6s %-8s %9s %9s  %s" check corner before after endpoint]
  foreach end $ends {
    puts $stream [format "%-6s %-8s %9.1f %9.1f  %s" {*}[lrange $end 0 1] [dict get $before $end] \
      [eco_end_slack {*}$end] [lindex $end 2]]
  }
  puts $stream "electrical violations: $electrical_before before, $electrical_after after"
  puts $stream "cells new, resized or moved: [llength $moved]; removed: $removed; nets routed again: $rerouted"
  set added [dict create]
  foreach name $moved {
    if {![dict exists $cells_before $name]} {
      dict incr added [[[$block findInst $name] getMaster] getName]
    }
  }
  dict for {master count} $added { puts $stream "added $count $master" }
  close $stream

  set left [eco_short_ends]
  puts "eco: [llength $left] endpoints still under the margins, $electrical_after electrical violations"
  report_stage $stage
}

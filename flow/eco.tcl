# Repair of a routed level on its extracted parasitics. The stages before
# repair on placement and global-route parasitics, which price routed wires
# differently, so the routed database is held to the flow's own margins here.

proc eco_load {stage} {
  load_stage $stage $::repair_corners
  foreach corner $::repair_corners { read_spef -corner $corner $::results_dir/$stage.spef }
}

# Sign-off extracts the routed DEF with OpenROAD's extractor and the kit's via
# resistances, whose hold figures differ from the layout tool's own extraction
# by a picosecond or two. Each database that repair times is extracted the
# same way, so that the margins are held where sign-off measures.
set extractor [setting EXTRACTOR openroad]

proc eco_extract {name} {
  set vias {}
  set stream [open $::rc_script]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      lappend vias $layer [expr {$kilohms * 1000.0}]
    }
  }
  close $stream
  if {![llength $vias]} { error "no via resistance in $::rc_script" }

  set spef $::results_dir/$name.spef
  set script $::results_dir/logs/${name}_extract.tcl
  set log $::results_dir/logs/${name}_extract.log
  file delete -force $spef
  file mkdir $::results_dir/logs
  set stream [open $script w]
  foreach lef [concat $::tech_lef $::cell_lefs $::extraction_blocks] { puts $stream [list read_lef $lef] }
  puts $stream [list read_def $::results_dir/$name.def]
  foreach {layer ohms} $vias { puts $stream "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms" }
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $::rcx_rules]
  puts $stream [list write_spef $spef]
  close $stream

  if {[catch {exec $::extractor -no_init -no_splash -threads 1 -exit $script >& $log} message]} {
    error "extraction of $name failed ($message), see $log"
  }
  if {![file isfile $spef] || [file size $spef] == 0} { error "extraction of $name wrote no $spef, see $log" }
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

# one repair of the given ends, saved as the round's own stage files
proc eco_round {stage round ends electrical_before} {
  set reports $::reports_dir
  set round_stage ${stage}_round$round
  set before [dict create]
  foreach end $ends { dict set before $end [eco_end_slack {*}$end] }
  puts "eco: round $round, [llength $ends] endpoints under the margins, $electrical_before electrical violations"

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

  detailed_route -output_drc $reports/${round_stage}_drc.rpt -verbose 1 \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
  filler_placement $::fill_cells
  global_connect
  check_placement
  check_supplies
  set antennas [check_antennas -report_file $reports/${round_stage}_antenna.txt]
  if {$antennas} { error "$antennas antenna violations" }
  drt::check_drc -output_file $reports/${round_stage}_check_drc.rpt

  # timed again on the new extraction, at each corner
  save_stage $round_stage
  eco_extract $round_stage
  foreach corner $::repair_corners { read_spef -corner $corner $::results_dir/$round_stage.spef }
  report_stage $round_stage
  set electrical_after [eco_electrical $reports/${round_stage}_electrical.txt]

  set after [dict create]
  set stream [open $reports/${round_stage}_ends.txt w]
  puts $stream [format "%-6s %-8s %9s %9s  %s" check corner before after endpoint]
  foreach end $ends {
    dict set after $end [eco_end_slack {*}$end]
    puts $stream [format "%-6s %-8s %9.1f %9.1f  %s" {*}[lrange $end 0 1] [dict get $before $end] \
      [dict get $after $end] [lindex $end 2]]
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
  return [list $before $after $electrical_after]
}

# worst setup and hold over the repair corners, in ps
proc eco_worst {delay} {
  set worst {}
  foreach scene [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Paths that sign-off has read thinner than the flow's timer, named in
# eco_watched as {check start} or {check start end}, are timed in the record.
proc eco_watched_lines {} {
  set lines {}
  if {![info exists ::eco_watched]} { return $lines }
  foreach item $::eco_watched {
    lassign $item check start end
    set pin [get_ports -quiet $start]
    if {$pin eq ""} { set pin [get_pins $start] }
    set to {}
    if {$end ne ""} { set to [list -to [get_pins $end]] }
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set margin [expr {$check eq "setup" ? $::setup_margin : $::hold_margin}]
    set corners [expr {$check eq "setup" ? [lrange $::repair_corners 0 0] : $::repair_corners}]
    foreach corner $corners {
      set path [find_timing_paths -path_delay $delay -from $pin {*}$to -corner $corner]
      if {$path eq ""} { error "no $check path from $start at $corner" }
      set slack [sta::time_sta_ui [$path slack]]
      set reason [expr {$slack >= $margin ? "flow timer reads it above the margin" : "under the margin, listed above"}]
      lappend lines [format "%-6s %-8s %9.1f  %s to %s: %s" $check $corner $slack $start \
        [get_full_name [$path pin]] $reason]
    }
  }
  return $lines
}

# A copy keeps its source's time, which can be older than the stage's input,
# so the copies are stamped now to keep make from running the stage again.
# The input's own parasitics come from another extraction, so the stage's
# copy of the input is extracted again.
proc eco_take {stage kept} {
  foreach suffix {odb def v spef} {
    if {$suffix eq "spef" && ![string match ${stage}_round* $kept]} {
      eco_extract $stage
      continue
    }
    file copy -force $::results_dir/$kept.$suffix $::results_dir/$stage.$suffix
    file mtime $::results_dir/$stage.$suffix [clock seconds]
  }
}

# Rounds of repair, each on the extraction of the one before, up to
# eco_rounds. An end that a round tried without gain is not tried again. A
# round that lowers the worst setup or hold slack below its margin, or adds
# electrical violations, is not kept: the session and the stage files go back to the
# round before it, and the next round takes only the ends that gained in it.
proc eco_rounds {stage input} {
  set reports $::reports_dir
  file mkdir $reports
  set resolution 0.05

  report_stage ${stage}_before
  set setup [eco_worst max]
  set hold [eco_worst min]
  set electrical [eco_electrical $reports/${stage}_electrical_before.txt]
  set short [eco_short_ends]
  set rows [list [format "%-5s %6s %6s %9s %9s %10s  %s" round tried after setup_ps hold_ps electrical kept] \
    [format "%-5s %6s %6d %9.1f %9.1f %10d  %s" 0 - [llength $short] $setup $hold $electrical "input $input"]]

  # each end's slack before the first round and after each kept round
  set slacks [dict create]
  foreach end $short { dict set slacks $end 0 [eco_end_slack {*}$end] }
  set tried [dict create]
  set dropped [dict create]

  set kept $input
  set kept_round 0
  set kept_rounds 0
  set stop ""
  for {set round 1} {$stop eq ""} {incr round} {
    set ends {}
    foreach end $short {
      if {![dict exists $dropped $end]} { lappend ends $end }
    }
    if {![llength $short]} {
      set stop "no ends under the margins"
      break
    }
    if {![llength $ends]} {
      set stop "no end under the margins left that a round could lift"
      break
    }
    if {$round > $::eco_rounds} {
      set stop "limit of $::eco_rounds rounds reached"
      break
    }

    lassign [eco_round $stage $round $ends $electrical] before after electrical_after
    set setup_after [eco_worst max]
    set hold_after [eco_worst min]
    set left [eco_short_ends]

    set worse {}
    if {$setup_after < $setup - $resolution && $setup_after < $::setup_margin} { lappend worse [format "worst setup %.1f to %.1f ps" $setup $setup_after] }
    if {$hold_after < $hold - $resolution && $hold_after < $::hold_margin} { lappend worse [format "worst hold %.1f to %.1f ps" $hold $hold_after] }
    if {$electrical_after > $electrical} { lappend worse "electrical violations $electrical to $electrical_after" }
    set state [expr {[llength $worse] ? "no, [join $worse {, }]" : "yes"}]
    lappend rows [format "%-5s %6d %6d %9.1f %9.1f %10d  %s" $round [llength $ends] [llength $left] \
      $setup_after $hold_after $electrical_after $state]
    puts "eco: round $round, [llength $left] endpoints still under the margins, $electrical_after electrical violations, kept: $state"

    foreach end $ends {
      dict lappend tried $end $round
      if {[dict get $after $end] > [dict get $before $end] + $resolution} { continue }
      if {[llength $worse]} {
        dict set dropped $end "no improvement in round $round, which was not kept"
      } else {
        dict set dropped $end "no improvement in round $round"
      }
    }

    if {[llength $worse]} {
      eco_take $stage $kept
      ord::clear
      eco_load $stage
      continue
    }

    set kept ${stage}_round$round
    set kept_round $round
    lappend kept_rounds $round
    set setup $setup_after
    set hold $hold_after
    set electrical $electrical_after
    set short $left
    foreach end [lsort -unique [concat [dict keys $slacks] $short]] {
      dict set slacks $end $round [eco_end_slack {*}$end]
    }
  }

  # the kept round's files become the stage's own
  eco_take $stage $kept
  report_stage $stage

  # ends over the kept rounds, and why those left under the margins stay there
  set stream [open $reports/${stage}_ends.txt w]
  set header [format "%-6s %-8s %8s" check corner before]
  foreach round [lrange $kept_rounds 1 end] { append header [format " %8s" round$round] }
  puts $stream "$header  endpoint"
  dict for {end values} $slacks {
    set line [format "%-6s %-8s" {*}[lrange $end 0 1]]
    foreach round $kept_rounds {
      if {[dict exists $values $round]} {
        append line [format " %8.1f" [dict get $values $round]]
      } else {
        append line [format " %8s" -]
      }
    }
    puts $stream "$line  [lindex $end 2]"
  }
  puts $stream "\nleft under the margins"
  foreach end $short {
    if {[dict exists $dropped $end]} {
      set reason [dict get $dropped $end]
    } elseif {[dict exists $tried $end]} {
      set last [lindex [dict get $tried $end] end]
      set reason "gained in round $last"
      if {$last ni $kept_rounds} { append reason ", which was not kept" }
      append reason ", $stop"
    } else {
      set reason "under the margins only after round $kept_round, $stop"
    }
    puts $stream [format "%-6s %-8s %9.1f  %s: %s" {*}[lrange $end 0 1] [dict get $slacks $end $kept_round] \
      [lindex $end 2] $reason]
  }
  set watched [eco_watched_lines]
  if {[llength $watched]} {
    puts $stream "\nwatched paths"
    puts $stream [join $watched \n]
  }
  close $stream

  set stream [open $reports/${stage}_summary.txt a]
  puts $stream "rounds run [expr {[llength $rows] - 2}], last kept $kept_round, stopped: $stop"
  puts $stream [join $rows \n]
  if {[llength $watched]} { puts $stream [join $watched \n] }
  close $stream
  puts "eco: round $kept_round kept, stopped: $stop"
}

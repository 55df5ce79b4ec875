source flow/common.tcl
source flow/top/settings.tcl

set design_name vlsu_top
set stage [setting STAGE 9_eco]
set corner [setting CORNER slow]
set view_file [setting VIEW_FILE $results_dir/${design_name}_$corner.lib]
set work_dir [setting WORK_DIR $results_dir/views/$corner]
set spef_file [setting SPEF_FILE $results_dir/final.spef]
set check_ports [setting CHECK_PORTS {}]

# one corner a session, the tiles by their view of the same corner
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, which would hide hold misses above the top.
foreach lib [concat [cell_libraries $corner] [block_libraries $corner]] { read_liberty $lib }
read_db $results_dir/$stage.odb
source $rc_script

# constraints without set_driving_cell
# write_timing_model counts the clock port's driver into every arc, so the
# view is written from a copy of the functional constraints without it.
file mkdir $work_dir
set constraints $work_dir/[file tail $sdc_file]
set source [open $sdc_file]
set copy [open $constraints w]
foreach line [split [read -nonewline $source] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { puts $copy $line }
}
close $source
close $copy

set clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $spef_file

write_timing_model -library_name ${design_name}_$corner $view_file

# full timing at the ports that the view is compared on
# Each figure is the value that the view should hold for the port: for an
# input the setup or hold constraint against the clock port's edge, for an
# output the delay from that edge.
proc port_figure {path_end port} {
  set points [$path_end points]
  set latency [sta::time_sta_ui [$path_end target_clk_delay]]
  set margin [sta::time_sta_ui [$path_end margin]]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  if {[$path_end is_output_delay]} {
    set edge [sta::time_sta_ui [$path_end target_clk_time]]
    if {[$path_end min_max] eq "max"} {
      set edge [expr {$edge - [sta::time_sta_ui [[$path_end target_clk] period]]}]
    }
    return [list [$path_end end_transition] [expr {$arrival - $edge}]]
  }
  set start [sta::time_sta_ui [[lindex $points 0] arrival]]
  set transition [[lindex $points 0] edge]
  if {[$path_end check_role] eq "setup"} {
    return [list $transition [expr {$arrival - $start + $margin - $latency}]]
  }
  return [list $transition [expr {$latency + $margin - ($arrival - $start)}]]
}

file delete -force $work_dir/ports.txt
set stream [open $work_dir/ports.tsv w]
puts $stream [join {corner port direction check transition full_ps slack_ps clock_slew_ps port_slew_ps load_ff} \t]
set clock_slew [get_property [get_ports clk] slew_max_rise]
foreach name $check_ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  foreach {check delay} {setup max hold min} {
    if {$direction eq "input"} {
      set path_end [lindex [find_timing_paths -from $port -path_delay $delay] 0]
    } else {
      set path_end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
    }
    if {$path_end eq "" || [$path_end is_unconstrained]} { error "no $check path through $name" }
    lassign [port_figure $path_end $name] transition figure
    set transition [string map {^ rise v fall} $transition]
    set port_slew [get_property $port slew_${delay}_$transition]
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port $delay]]
    puts $stream [join [list $corner $name $direction $check $transition [format %.2f $figure] \
      [format %.2f [sta::time_sta_ui [$path_end slack]]] [format %.2f $clock_slew] [format %.2f $port_slew] [format %.2f $load]] \t]
    if {$direction eq "input"} {
      report_checks -from $port -path_delay $delay -format full_clock_expanded -digits 2 >> $work_dir/ports.txt
    } else {
      report_checks -to $port -path_delay $delay -format full_clock_expanded -digits 2 >> $work_dir/ports.txt
    }
  }
}
close $stream

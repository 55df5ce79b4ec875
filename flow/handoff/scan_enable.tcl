source flow/common.tcl
source flow/stages.tcl

set corner [setting CORNER slow]
set tile_netlist [setting TILE_NETLIST build/pnr/vlsu_tile/final.v]
set tile_spef [setting TILE_SPEF build/pnr/vlsu_tile/final.spef]
set top_netlist [setting TOP_NETLIST build/pnr/vlsu_top/final.v]
set top_spef [setting TOP_SPEF build/pnr/vlsu_top/final.spef]
set report_file [setting REPORT_FILE build/handoff/work/scan_enable/$corner.txt]
set shift_cycles 8

foreach file [list $tile_netlist $tile_spef $top_netlist $top_spef] {
  if {![file isfile $file] || [file size $file] == 0} { error "$file is missing or empty" }
}

# both levels flat, one corner a session
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [cell_libraries $corner] { read_liberty $lib }
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier vlsu_top
read_spef $top_spef
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ vlsu_tile*" *] { get_full_name $cell }]]
if {![llength $tiles]} { error "no vlsu_tile in $top_netlist" }
foreach tile $tiles { read_spef -path $tile $tile_spef }

set clock_tree_built 1
read_sdc constraints/vlsu_top.func.sdc
set_propagated_clock [all_clocks]

# scan_en as data
# Both sign-off modes hold scan_en constant. Here it is launched at the edge
# of clk at the block's pin, so that a path's slack converts straight into
# the time before the capture edge by which the pin must have settled.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_multicycle_path -setup $shift_cycles -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports scan_en] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk]

set window [expr {$shift_cycles * [get_property [get_clocks clk] period]}]
set channel [open $report_file w]
puts $channel "corner $corner"
puts $channel "netlists $top_netlist $tile_netlist"

# worst scan_en path into each clock's registers and the tiles
proc worst_scan_path {group delay} {
  set ends [find_timing_paths -from [get_ports scan_en] -to [get_clocks $group] -path_delay $delay -group_path_count 1]
  if {![llength $ends]} { error "no $delay path from scan_en to $group" }
  return [lindex $ends 0]
}

foreach clock {clk cfg_clk} {
  set setup [worst_scan_path $clock max]
  set slack [sta::time_sta_ui [$setup slack]]
  if {$clock eq "clk"} {
    set lead [expr {$window - $slack}]
  } else {
    set lead [expr {10000 - $slack}]
  }
  puts $channel [format "setup %s slack_ps %.1f settle_before_capture_ps %.1f endpoint %s" $clock $slack $lead \
    [get_full_name [$setup pin]]]
}

set hold [worst_scan_path clk min]
set slack [sta::time_sta_ui [$hold slack]]
puts $channel [format "hold clk slack_ps %.1f earliest_change_after_edge_ps %.1f endpoint %s" $slack [expr {-$slack}] \
  [get_full_name [$hold pin]]]

report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 1 -group_path_count 2 \
  > [file rootname $report_file].paths
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 1 \
  >> [file rootname $report_file].paths

# insertion delay of each clock at its registers, without the derate
unset_timing_derate
foreach clock {clk cfg_clk} {
  set latencies {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne ""} { lappend latencies $arrival }
  }
  if {![llength $latencies]} { error "no register of $clock has an arrival" }
  set sum 0.0
  foreach value $latencies { set sum [expr {$sum + $value}] }
  puts $channel [format "insertion %s registers %d min_ps %.1f mean_ps %.1f max_ps %.1f" $clock [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] [expr {$sum / [llength $latencies]}] [tcl::mathfunc::max {*}$latencies]]
}

close $channel

set channel [open $report_file]
foreach line [split [string trim [read $channel]] \n] { puts "scan_en: $line" }
close $channel

# Power of every leaf cell of the block in one run of the bench, typical
# corner, both levels' final netlists with their extracted parasitics (the
# reading of the own power check, scripts/power_final.tcl, which is sourced
# first). Each line names the cell, its library cell, whether it belongs to a
# clock network, and its internal, switching and leakage power in watts;
# scripts/power_breakdown.py sorts them into units.
source scripts/power_final.tcl

# The clocks are virtual for the activity, so the clock network is traced
# from each clock port through gates, buffers and inverters, across the
# tiles' clock pins.
set clock_cells [dict create]
set queue [list [get_nets clk] [get_nets cfg_clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      lappend queue [get_nets [get_full_name $pin]]
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $clock_cells $name] || ![regexp {^(ICG|BUF|INV|HB)} [get_property $cell ref_name]]} { continue }
    dict set clock_cells $name 1
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next]} { lappend queue $next }
    }
  }
}
if {![dict size $clock_cells]} { error "no clock network found behind clk and cfg_clk" }

set channel [open $report_dir/$run.cells.tsv w]
puts $channel [join {cell ref clock internal_w switching_w leakage_w} \t]
set counted 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} { continue }
  set name [get_full_name $cell]
  lassign [sta::instance_power $cell $scene] internal switching leakage
  puts $channel [join [list $name [get_property $cell ref_name] [dict exists $clock_cells $name] \
    $internal $switching $leakage] \t]
  incr counted
}
close $channel
puts "breakdown: $counted leaf cells, [dict size $clock_cells] in the clock network"

source scripts/power_final.tcl

set levels_dir $::env(POWER_LEVELS_DIR)
file mkdir $levels_dir

# clock network
# The clocks are virtual for the activity, so the timer's own clock group is
# empty. The gates, buffers and inverters between each clock port and the
# register pins are traced here instead, through the tiles' clock pins.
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

# every leaf cell by level and group, from the instance powers already found
set levels [concat vlsu_top $tiles]
foreach level $levels {
  foreach group {sequential combinational clock} {
    dict set sums $level $group {0 0.0 0.0 0.0}
  }
}
set counted 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} { continue }
  set name [get_full_name $cell]
  set level vlsu_top
  regexp {^([^/]+)/} $name -> level
  if {$level ni $levels} { error "cell $name lies in no level" }
  set ref [get_property $cell ref_name]
  if {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[regexp {^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)} $ref]} {
    set group sequential
  } else {
    set group combinational
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage
  lassign [dict get $sums $level $group] count sum_internal sum_switching sum_leakage
  dict set sums $level $group [list [incr count] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
  incr counted
}

set channel [open $levels_dir/$run.levels.tsv w]
puts $channel [join {level group cells internal_w switching_w leakage_w} \t]
foreach level $levels {
  foreach group {sequential combinational clock} {
    puts $channel [join [concat $level $group [dict get $sums $level $group]] \t]
  }
}
puts $channel "clock_cells\t[dict size $clock_cells]"
puts $channel "leaf_cells\t$counted"
close $channel

# the timer's own reports: the block's groups, and each tile's instance
report_power -digits 6 > $levels_dir/$run.block.txt
report_power -instances [get_cells $tiles] -digits 6 > $levels_dir/$run.tiles.txt
puts "levels: $counted leaf cells, [dict size $clock_cells] in the clock network"

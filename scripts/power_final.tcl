set work_dir $::env(POWER_DIR)
set run $::env(POWER_RUN)
set tiles $::env(POWER_TILES)
set report_dir $work_dir/reports
if {[info exists ::env(POWER_REPORT_DIR)]} { set report_dir $::env(POWER_REPORT_DIR) }

# typical corner, both levels' final netlists
set channel [open $work_dir/libraries.txt]
foreach library [split [string trim [read $channel]] \n] { read_liberty $library }
close $channel
read_verilog $work_dir/src/vlsu_tile.v
read_verilog $work_dir/src/vlsu_top.v
link_design vlsu_top
read_sdc constraints/vlsu_top.func.sdc

# The timer gives every pin of a clock network the clock's full rate, so the
# clocks become virtual and the clock pins take the toggles of the dump,
# which counts what the root gates and the tiles' own gates stop.
foreach clock {clk cfg_clk} {
  set period [get_property [get_clocks $clock] period]
  delete_clock [get_clocks $clock]
  create_clock -name $clock -period $period
}

# extracted wires, each tile's by instance
read_spef $work_dir/vlsu_top.spef
foreach tile $tiles {
  read_spef -path $tile $work_dir/vlsu_tile.spef
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# One pass over the top's own cells and the tiles, because every power
# report walks all instances again and takes half an hour on the block.
set scene [sta::cmd_scene]
set total 0.0
set leakage 0.0
set channel [open $report_dir/$run.figures.txt w]
foreach cell [get_cells *] {
  set power [sta::instance_power $cell $scene]
  set total [expr {$total + [lindex $power 3]}]
  set leakage [expr {$leakage + [lindex $power 2]}]
  if {[get_full_name $cell] in $tiles} {
    puts $channel "instance [get_full_name $cell] [lindex $power 3]"
  }
}

# annotated share of all pins, clock pins included
with_output_to_variable annotation { report_activity_annotation }
set pins 0
set annotated 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} { continue }
  if {![regexp {^(\w+)\s+(\d+)$} $line -> origin count]} {
    error "unparsed annotation line: $line"
  }
  incr pins $count
  if {$origin eq "vcd"} { incr annotated $count }
}

puts $channel "total_w $total"
puts $channel "leakage_w $leakage"
puts $channel "pins $pins"
puts $channel "annotated $annotated"
close $channel
puts "annotation: $annotated of $pins pins from the dump"

source flow/common.tcl
source flow/tile/settings.tcl

set work_dir $::env(POWER_DIR)
set run $::env(POWER_RUN)
set report_dir $work_dir/reports
file mkdir $report_dir

# typical corner, the top's synthesized netlist with the tile's view
read_views typical
read_lef $::env(POWER_TILE_LEF)
read_liberty $::env(POWER_TILE_LIB)
read_verilog $work_dir/top.v
link_design vlsu_top
read_sdc constraints/vlsu_top.func.sdc

# virtual clocks, so that the clock pins take the dumped toggles
set clocks {}
foreach clock {clk cfg_clk} {
  set period [get_property [get_clocks $clock] period]
  delete_clock [get_clocks $clock]
  create_clock -name $clock -period $period
  lappend clocks $clock
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# no tree yet, so every clock pin gets the tree's slew bound
set clock_pins {}
set queue [get_nets $clocks]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -of_objects $net] {
    lappend clock_pins $pin
    if {[get_property $pin direction] ne "input"} { continue }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(ICG|BUF|INV)} [get_property $cell ref_name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend queue [get_nets -of_objects $output]
      }
    }
  }
}
set_assigned_transition $clock_max_slew $clock_pins

report_power -digits 6 > $report_dir/$run.top.power.txt

# annotated share, the tiles' pins left out
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "vlsu_tile"} { continue }
  if {[get_property $pin direction] ni {input output}} { continue }
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "vcd"} { incr annotated }
}
set channel [open $report_dir/$run.top.figures.txt w]
puts $channel "pins $pins"
puts $channel "annotated $annotated"
close $channel
puts "annotation: $annotated of $pins pins from the dump"

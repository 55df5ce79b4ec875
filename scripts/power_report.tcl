source flow/common.tcl
source flow/tile/settings.tcl

set work_dir $::env(POWER_DIR)
set run $::env(POWER_RUN)
set report_dir $work_dir/reports
file mkdir $report_dir

# typical corner, placed tile
read_views typical
read_def $work_dir/placed.def
read_sdc constraints/vlsu_tile.func.sdc

# The tile's clock comes through its root gate in the top. The timer gives
# every pin of a clock network the clock's full rate whatever the dump says,
# so clk becomes a virtual clock of the same period and the clock pins take
# the toggles that the simulation saw.
set period [get_property [get_clocks clk] period]
delete_clock [get_clocks clk]
create_clock -name clk -period $period

source $rc_script
estimate_parasitics -placement
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# clock nets: the port's net and every net behind a gate or buffer on it
set clock_nets {}
set clock_buffers 0
set queue [get_nets clk]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend clock_nets $net
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[regexp {^(BUF|INV)} $ref]} { incr clock_buffers }
    if {[regexp {^(ICG|BUF|INV)} $ref]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend queue [get_nets -of_objects $output]
      }
    }
  }
}

# Before the tree is built one gate or the port drives each clock net, with
# a slew of nanoseconds. Every clock pin is then given the tree's slew bound
# instead, to avoid charging the flops' clock pins for the missing tree.
if {$clock_buffers == 0} {
  set clock_pins {}
  foreach net $clock_nets {
    foreach pin [get_pins -of_objects $net] { lappend clock_pins $pin }
  }
  set_assigned_transition $clock_max_slew $clock_pins
}

report_power -digits 6 > $report_dir/$run.power.txt

# clock gates, and the root net that the tree will drive
set gate_power 0.0
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set gate_power [expr {$gate_power + [lindex [sta::instance_power $gate [sta::cmd_scene]] 3]}]
}
with_output_to_variable net_report {report_net -digits 3 clk}
regexp {Total capacitance: [0-9.]+-([0-9.]+)} $net_report -> root_capacitance
set root_density [lindex [get_property [get_ports clk] activity] 0]
set root_power [expr {0.5 * $root_capacitance * 1e-15 * $typical_supply ** 2 * $root_density}]

# annotated share of the signal pins, clock pins included
set pins 0
set annotated 0
set constant 0
set clock_pin_count 0
set clock_annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} { continue }
  set origin [lindex [get_property $pin activity] 2]
  set is_clock [expr {[get_property $pin lib_pin_name] in {CLK}}]
  incr pins
  incr clock_pin_count $is_clock
  switch $origin {
    vcd {
      incr annotated
      incr clock_annotated $is_clock
    }
    constant { incr constant }
    default {
      if {[llength $missing] < 20} { lappend missing "[get_full_name $pin] $origin" }
    }
  }
}

set channel [open $report_dir/$run.figures.txt w]
puts $channel "pins $pins"
puts $channel "annotated $annotated"
puts $channel "constant $constant"
puts $channel "clock_pins $clock_pin_count"
puts $channel "clock_pins_annotated $clock_annotated"
puts $channel "clock_nets [llength $clock_nets]"
puts $channel "clock_buffers $clock_buffers"
puts $channel "clock_gate_power_w $gate_power"
puts $channel "root_net_capacitance_ff $root_capacitance"
puts $channel "root_clock_toggles_per_s $root_density"
puts $channel "root_net_power_w $root_power"
foreach port [get_ports bank_req_sel*] {
  puts $channel "bank_duty [get_full_name $port] [lindex [get_property $port activity] 1]"
}
foreach pin $missing { puts $channel "missing $pin" }
close $channel
puts "annotation: $annotated of $pins pins from the dump, $constant constant"

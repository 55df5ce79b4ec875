source flow/common.tcl
source flow/top/settings.tcl
source flow/top/query.tcl
source flow/scan.tcl
set_thread_count $threads

# groups of at most size pins, by halving the longer side at the median
proc split_by_place {iterms size} {
  if {[llength $iterms] <= $size} { return [list $iterms] }
  set keyed {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set xs [lsort -integer [lmap entry $keyed { lindex $entry 0 }]]
  set ys [lsort -integer [lmap entry $keyed { lindex $entry 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index $axis $keyed] { lindex $entry 2 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $size] [split_by_place [lrange $sorted $half end] $size]]
}

load_stage 4_detail_place $repair_corners

# scan_en tree
# Placement left scan_en on the chains of buffers that design repair made.
# These go, and the port buffer drives a tree of its own instead, each buffer
# in the middle of the pins that it drives. The tree's cells are kept from
# later repairs, which may still buffer and size around them.
set block [ord::get_db_block]
set port_buffer_input [lindex [[[$block findBTerm $scan_enable] getNet] getITerms] 0]
set root ""
foreach iterm [[$port_buffer_input getInst] getITerms] {
  if {[$iterm isOutputSignal]} { set root [$iterm getNet] }
}
while 1 {
  set buffers {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {![llength $buffers]} { break }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $buffer} { continue }
      $load disconnect
      $load connect $root
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
set leaves [llength $sinks]
set master [[ord::get_db] findMaster $scan_tree_buffer]
set count 0
set tree {}
while {[llength $sinks] > $scan_tree_fanout} {
  set inputs {}
  foreach group [split_by_place $sinks $scan_tree_fanout] {
    set x 0
    set y 0
    foreach sink $group {
      set box [$sink getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set name ${scan_enable}_tree_$count
    incr count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    # a netlist cannot give a wire and an instance one name
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    [$buffer findITerm A] connect $root
    lappend inputs [$buffer findITerm A]
    lappend tree $buffer
  }
  set sinks $inputs
}
foreach buffer $tree { $buffer setDoNotTouch 1 }
puts "$scan_enable: $leaves pins, $count tree buffers"
global_connect
estimate_parasitics -placement
repair_design
strip_buffers
detailed_placement
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_synthesis]
report_cts -out_file $reports_dir/cts.txt

# port budgets again, now from the tree's mean arrival
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# chains again in the order of the clock leaves
# Stitched by location, links often joined far branches of the tree, and
# 2,100 of them took hold buffers behind it.
estimate_parasitics -placement
set core_flops [scan_flops clk]
set config_flops [scan_flops cfg_clk]
set arrivals [dict create]
foreach inst [concat $core_flops $config_flops] {
  dict set arrivals [$inst getName] [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
}
set core_chains [lrange $scan_chains 0 end-1]
set config_chain [lindex $scan_chains end]
scan_restitch $core_flops [lmap chain $core_chains { string cat scan_in\[$chain\] }] \
  [lmap chain $core_chains { string cat scan_out\[$chain\] }] $sync_first_stages $arrivals
scan_restitch $config_flops [list scan_in\[$config_chain\]] [list scan_out\[$config_chain\]] \
  $sync_first_stages $arrivals
global_connect

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
strip_buffers
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_stage 5_cts
report_tile_clocks $reports_dir/5_cts_tiles.txt
save_stage 5_cts

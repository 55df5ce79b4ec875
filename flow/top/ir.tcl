source flow/common.tcl
source flow/top/settings.tcl
source flow/top/query.tcl
set_thread_count $threads

read_views typical
read_lef $tile_lef
read_db $results_dir/4_detail_place.odb
read_sdc $sdc_file
source $rc_script

# M8 and M9 have no resistance in the kit, so they take M7's sheet and via values
set tech [ord::get_db_tech]
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance] }
foreach {cut like} {V7 V6 V8 V6} { [$tech findLayer $cut] setResistance [[$tech findLayer $like] getResistance] }

# each tile draws its full-load power, the spine its own at a flat activity
set_power_activity -global -activity $ir_activity
set tiles {}
foreach tile [tile_instances] {
  lappend tiles [$tile getName]
  set_pdnsim_inst_power -inst [$tile getName] -power [expr {$ir_tile_mw / 1000.0}]
}
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0

set report [open $results_dir/reports/ir.txt w]
puts $report [format "tiles at %.1f mW each, spine at activity %.2f, %.2f V" $ir_tile_mw $ir_activity $ir_supply]
foreach net {VDD VSS} {
  set file $results_dir/reports/ir.$net.csv
  analyze_power_grid -net $net -vsrc $results_dir/bumps.$net.vsrc -voltage_file $file
  set level [expr {$net eq "VDD" ? $ir_supply : 0.0}]
  set stream [open $file]
  gets $stream header
  set worst(tile) {0 {}}
  set worst(spine) {0 {}}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {abs($volts - $level)}]
    set part [expr {[string trim $inst] in $tiles ? "tile" : "spine"}]
    if {$drop > [lindex $worst($part) 0]} { set worst($part) [list $drop "$inst ($x, $y on $layer)"] }
  }
  close $stream
  foreach part {tile spine} {
    lassign $worst($part) drop where
    puts $report [format "%s %-5s %.2f mV  %.2f %%  at %s" $net $part [expr {$drop * 1e3}] \
      [expr {100 * $drop / $ir_supply}] $where]
  }
}
close $report

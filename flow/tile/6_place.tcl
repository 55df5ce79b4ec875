source flow/common.tcl
source flow/tile/settings.tcl
source flow/scan.tcl
source flow/spares.tcl

load_stage 5_scan

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# scan chains by location, every flop of the tile on clk
set flops [scan_flops $scan_clock]
set scan_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_count }
}
if {[llength $flops] != $scan_count} { error "[expr {$scan_count - [llength $flops]}] scan flops are not on $scan_clock" }
set inputs {}
set outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend inputs "$scan_inputs\[$chain\]"
  lappend outputs "$scan_outputs\[$chain\]"
}
scan_stitch $flops $inputs $outputs $sync_first_stages

# A buffer on every port but the clock. The port nets are then kept as they
# are, or setup repair rebuilds logic straight onto an input port.
buffer_ports
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$port getName] ne $scan_clock} { $net setDoNotTouch 1 }
}

# spare groups, after the chains so that none joins one
set core [[ord::get_db_block] getCoreArea]
spare_grid [$core xMin] [$core yMin] [$core xMax] [$core yMax] $spare_columns $spare_rows 0
global_connect

estimate_parasitics -placement
repair_design
detailed_placement
spare_fix
improve_placement
check_placement
check_supplies

save_stage 6_place

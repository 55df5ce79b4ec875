source flow/common.tcl
source flow/tile/settings.tcl

# typical corner, where the supply drop is judged
foreach lib [cell_libraries typical] { read_liberty $lib }
read_db $results_dir/6_place.odb
read_sdc $sdc_file
source $rc_script
file mkdir $reports_dir

# Every flop clocked in every cycle and a fifth of the nets toggling in each
# is above the full-load workload, whose clock gates stay shut for most
# window entries and age-matrix blocks.
set_power_activity -global -activity $full_load_activity
set_power_activity -input -activity $full_load_activity
estimate_parasitics -placement
report_power > $reports_dir/place_power.txt

foreach net {VDD VSS} {
  set sources $reports_dir/$net.sources.csv
  set stream [open $sources w]
  set volts [expr {$net eq "VDD" ? $typical_supply : 0.0}]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} { continue }
      foreach x [tile_m7_centers $net] {
        puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x [expr {([$wire yMin] + [$wire yMax]) / 2000.0}] $tile_m7_width $volts]
      }
    }
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $sources -voltage_file $reports_dir/$net.voltage.csv
}

source flow/common.tcl
source flow/tile/settings.tcl

foreach lib [cell_libraries slow] { read_liberty $lib }
read_db $::results_dir/6_place.odb
file mkdir $reports_dir

# every endpoint is timed
# Constraints that match nothing are warned about while the file is read, so
# the make rule fails on any timer warning in this stage's log.
read_sdc $::sdc_file
check_setup -verbose -unconstrained_endpoints -loops -generated_clocks > $reports_dir/check_setup.txt
set faults {}
foreach report {check_setup} {
  set channel [open $reports_dir/$report.txt]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} { lappend faults "$report: [lindex [split $text \n] 0]" }
}

# legal placement and connected supplies
if {[catch {check_placement -verbose} message]} { lappend faults "placement: $message" }
if {[catch {check_supplies} message]} { lappend faults "supplies: $message" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "grid $net: $message" }
}

if {[llength $faults]} {
  foreach fault $faults { puts "check: $fault" }
  error "[llength $faults] placed-design checks failed"
}
puts "check: constraints, endpoints, placement and supplies clean"

# netlist for the equivalence proof, without the physical-only taps
write_verilog -remove_cells [list $tap_cell] $::results_dir/6_place.v

# sta -exit scripts/quick_timing.tcl, with TOP, NETLIST, SDC, LIBS and OUT in the environment
foreach name {TOP NETLIST SDC LIBS OUT} {
    if {![info exists env($name)] || $env($name) eq ""} { error "quick_timing: $name is not set" }
}
file mkdir $env(OUT)

foreach lib $env(LIBS) { read_liberty $lib }
read_verilog $env(NETLIST)
link_design $env(TOP)
read_sdc $env(SDC)

set mode [lindex [split [file tail $env(SDC)] .] 1]
report_checks -path_delay max -group_path_count 10 -format end > $env(OUT)/$mode.ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $env(OUT)/$mode.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $env(OUT)/$mode.hold.txt
with_output_to_variable setup { check_setup -verbose }
with_output_to_variable slacks {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
set summary [open $env(OUT)/$mode.summary.txt w]
puts $summary $slacks
foreach line [split $setup \n] {
    if {[string match Warning* $line]} { puts $summary $line }
}
close $summary
set details [open $env(OUT)/$mode.check_setup.txt w]
puts $details $setup
close $details

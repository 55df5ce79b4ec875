source flow/common.tcl
source flow/tile/settings.tcl

proc fail {message} {
  puts "ins_ready_probe: FAIL $message"
  exit 1
}

set corner [setting CORNER slow]
set endpoint [setting ENDPOINT {ins_ready[3]}]
set netlist [setting PROBE_NETLIST $results_dir/final.v]
set spef_file [setting PROBE_SPEF $results_dir/final.spef]
set figures_file [setting PROBE_FIGURES build/probe/figures.txt]
set report_file [setting PROBE_REPORT build/probe/path.rpt]
file delete -force $figures_file $report_file

foreach file [list $netlist $spef_file $sdc_file] {
  if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}
set channel [open $spef_file]
set spef_design ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> spef_design] || [string match "\*D_NET*" $line]} { break }
}
close $channel
if {$spef_design ne $design_name} { fail "$spef_file describes '$spef_design', not $design_name" }

# one corner, the routed netlist and its SPEF
# The layout tool links into its database and needs the cell LEFs, which
# OpenSTA has no command for.
if {[info commands read_lef] ne ""} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
}
foreach lib [cell_libraries $corner] { read_liberty $lib }
read_verilog $netlist
link_design $design_name
read_spef $spef_file
if {abs([sta::time_sta_ui 1e-12] - 1) > 1e-6} { fail "the time unit is not 1 ps" }

# constraints as the flow reads them behind the tree
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set port [get_ports -quiet $endpoint]
if {![llength $port]} { fail "no port $endpoint" }

# A second report frees the paths found before it, so every figure of the
# path is taken before the reports.
set path_end [find_timing_paths -to $port -path_delay max]
if {$path_end eq "" || [$path_end is_unconstrained] || ![$path_end is_output_delay]} {
  fail "no constrained output delay path to $endpoint"
}
set arrival [format %.3f [sta::time_sta_ui [$path_end data_arrival_time]]]
set required [format %.3f [sta::time_sta_ui [$path_end data_required_time]]]
set slack [format %.3f [sta::time_sta_ui [$path_end slack]]]
set clock [get_name [[$path_end target_clk_edge] clock]]

# the output delay's reference pin is where the capture clock path ends
set reference_pin [[$path_end target_clk_path] pin]
set reference [get_full_name $reference_pin]

report_checks -to $port -path_delay max -format full_clock_expanded -digits 3 > $report_file

# The launch clock is read from the report, the only place both timers
# print it for a path that starts at an input delay. OpenSTA runs the body of
# with_output_to_variable inside a proc, so each command is passed as a list.
with_output_to_variable text [list report_checks -to $port -path_delay max -digits 3]
set network [regexp -all -inline -line {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay} $text]
if {[llength $network] != 4} { fail "the report of $endpoint has [expr {[llength $network] / 2}] clock network delays, not 2" }
set launch [lindex $network 1]
set capture [lindex $network 3]

with_output_to_variable text [list report_arrival -digits 3 $reference_pin]
if {![regexp "\\($clock \\^\\) r (-?\\d+\\.\\d+):(-?\\d+\\.\\d+)" $text -> early late]} {
  fail "no rising arrival of $clock at $reference in '[string trim $text]'"
}

set figures [list \
  endpoint $endpoint \
  corner $corner \
  reference_pin $reference \
  launch_clock_ps $launch \
  data_arrival_ps $arrival \
  capture_clock_ps $capture \
  required_ps $required \
  reference_early_ps $early \
  reference_late_ps $late \
  slack_ps $slack]
set channel [open $figures_file w]
foreach {key value} $figures {
  puts $channel "$key $value"
  puts "ins_ready_probe: $key $value"
}
close $channel

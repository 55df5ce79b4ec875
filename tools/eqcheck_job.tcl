lassign $argv dir top netlist synth_dir clocks
if {[llength $argv] != 5} { error "usage: eqcheck_job.tcl DIR TOP NETLIST SYNTH_DIR CLOCKS" }
foreach path [list $dir/in/ref.v $netlist $synth_dir/libraries.txt $synth_dir/hints $synth_dir/stages] {
    if {![file exists $path]} { error "eqcheck_job: $path is missing" }
}

# scan outputs leave the netlist as they left the reference
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
set count [regsub {,\s*scan_out\s*\)} $header ")" header]
incr count [regsub {\n(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;} $body "\n\\1wire\\2 scan_out;" body]
if {$count != 2} { error "eqcheck_job: could not take scan_out off $netlist" }
set channel [open $dir/in/net.v w]
puts -nonewline $channel $header$body
close $channel

file delete -force $dir/in/hints $dir/in/stages
file copy $synth_dir/hints $dir/in/hints
file copy $synth_dir/stages $dir/in/stages

# a layout netlist can hold flavours that synthesis left out
set library_list [expr {[info exists env(LIBRARIES)] ? $env(LIBRARIES) : "$synth_dir/libraries.txt"}]
set channel [open $library_list]
set libraries [split [string trim [read $channel]] \n]
close $channel

# an x of the reference may take any value where the text leaves it open
set golden_x free
if {[file exists $dir/in/ref.found]} {
    set channel [open $dir/in/ref.found]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
    }
    close $channel
}

set quoted [lmap name $libraries { format '%s' $name }]
set boxes [expr {[file exists $dir/in/ref.v.boxes] ? ", 'in/ref.v.boxes'" : ""}]
set job [open $dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v'$boxes\]"
puts $job "  - \['in/net.v'$boxes\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks { format '%s' $clock }] {, }]\]"
if {[llength $clocks] > 1} { puts $job "control_rule: off" }
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/hints', 'in/stages'\]"
puts $job "threads: [expr {[info exists env(THREADS)] ? $env(THREADS) : 1}]"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

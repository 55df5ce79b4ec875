source flow/common.tcl

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

foreach name {LEVEL MODE CORNER OUT TILE_NETLIST TILE_SPEF} {
  if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
set level $env(LEVEL)
set mode $env(MODE)
set corner $env(CORNER)
set out_dir $env(OUT)
set tile_module vlsu_tile

# LEVEL vlsu_top times both levels flat; LEVEL vlsu_tile times the tile alone
if {$level eq $tile_module} {
  set session tile_${mode}_$corner
  set netlists [list $env(TILE_NETLIST)]
  set spefs [list $env(TILE_SPEF)]
} else {
  foreach name {TOP_NETLIST TOP_SPEF} {
    if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
  }
  set session ${mode}_$corner
  set netlists [list $env(TILE_NETLIST) $env(TOP_NETLIST)]
  set spefs [list $env(TILE_SPEF) $env(TOP_SPEF)]
}
set sdc_file constraints/$level.$mode.sdc
foreach file [concat $netlists $spefs $sdc_file] {
  if {![file isfile $file] || [file size $file] == 0} { fail "$session: $file is missing or empty" }
}
file mkdir $out_dir
set report [open $out_dir/$session.rpt w]
puts $report "level $level, mode $mode, corner $corner"
puts $report "netlists: $netlists"

# one corner a session
# With several corners loaded, clock latencies mix between them.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [cell_libraries $corner] { read_liberty $lib }
foreach netlist $netlists { read_verilog $netlist }
link_design -hier $level

# every cell must be timed, except fill and taps
set physical_only [concat $fill_cells $tap_cell]
set modules {}
set masters {}
foreach netlist $netlists {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach {line module} [regexp -all -inline -line {^\s*module\s+(\S+?)\s*\(} $text] { lappend modules $module }
  foreach {line master} [regexp -all -inline -line {^\s+([A-Za-z_][\w$]*)\s+\S+\s+\($} $text] { dict set masters $master 1 }
  foreach {line master} [regexp -all -inline -line {^\s+([A-Za-z_][\w$]*)\s+\S+\s+\(\.} $text] { dict set masters $master 1 }
}
if {$level ni $modules} { fail "$session: module $level is in none of $netlists" }
foreach master [dict keys $masters] {
  if {$master in $modules || $master in $physical_only} { continue }
  if {[llength [get_lib_cells -quiet */$master]] == 0} { fail "$session: cell $master has no Liberty view at $corner" }
}

# parasitics
proc spef_design {file} {
  set channel [open $file]
  set design ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} { break }
    if {[string match "\*D_NET*" $line]} { break }
  }
  close $channel
  return $design
}

if {[spef_design $env(TILE_SPEF)] ne $tile_module} {
  fail "$session: $env(TILE_SPEF) describes '[spef_design $env(TILE_SPEF)]', not $tile_module"
}
if {$level eq $tile_module} {
  read_spef $env(TILE_SPEF)
  set tiles {}
} else {
  if {[spef_design $env(TOP_SPEF)] ne $level} {
    fail "$session: $env(TOP_SPEF) describes '[spef_design $env(TOP_SPEF)]', not $level"
  }
  read_spef $env(TOP_SPEF)
  # linked with its layout, each instance can get its own copy of the module, named after it
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ ${tile_module}*" *] { get_full_name $cell }]]
  if {![llength $tiles]} { fail "$session: no instance of $tile_module in $level" }
  foreach tile $tiles {
    if {[catch {read_spef -path $tile $env(TILE_SPEF)} message]} {
      fail "$session: $env(TILE_SPEF) does not fit $tile ($message)"
    }
  }
}
if {[llength $tiles]} {
  puts $report "parasitics: $env(TOP_SPEF), and $env(TILE_SPEF) at [join $tiles {, }]"
} else {
  puts $report "parasitics: $env(TILE_SPEF)"
}

# Reports print bus bits in names plainly or escaped, and get_pins takes
# brackets as a pattern, so each name is escaped once.
proc pin_named {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
}

# A driver whose net has no load is left out of the SPEF, so only loaded
# drivers count as unannotated.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
  fail "$session: annotation report not understood"
}
set names [regexp -all -inline -line {^ (\S+)$} $text]
if {[llength $names] / 2 != $unannotated + $partial} {
  fail "$session: annotation report lists [expr {[llength $names] / 2}] drivers for $unannotated and $partial"
}
set loaded {}
foreach {line name} $names {
  set pin [pin_named $name]
  if {![llength $pin]} { fail "$session: driver $name of the annotation report not found" }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { continue }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
  if {$others > 0} { lappend loaded $name }
}
puts $report "annotation: [llength $loaded] loaded drivers unannotated or in part, [expr {$unannotated + $partial - [llength $loaded]}] more without a load"
foreach name [lrange $loaded 0 49] { puts $report "  unannotated $name" }
if {[llength $loaded]} {
  close $report
  fail "$session: [llength $loaded] loaded drivers have no parasitics or only part, such as [join [lrange $loaded 0 2] {, }]"
}

# constraints, behind the tree
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# the specification's margins, whatever a mode's constraints set
set setup_uncertainty 38
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The port delays count from the mean clock arrival at every register of the
# design read, so flat the tiles' registers move that mean too.
set arrivals {}
foreach clock [all_clocks] {
  lappend arrivals [format "%s %.2f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
puts $report "\nmean clock arrival at the registers: [join $arrivals {, }]"

# slack
proc figure {command pattern} {
  with_output_to_variable text { {*}$command }
  if {![regexp $pattern $text -> value]} { fail "$::session: '$command' gave '[string trim $text]'" }
  return $value
}

set setup_wns [figure {report_worst_slack -max -digits 2} {worst slack max (-?[\d.]+)}]
set setup_tns [figure {report_tns -max -digits 2} {tns max (-?[\d.]+)}]
set hold_wns [figure {report_worst_slack -min -digits 2} {worst slack min (-?[\d.]+)}]
set hold_tns [figure {report_tns -min -digits 2} {tns min (-?[\d.]+)}]
puts $report "\nsetup WNS $setup_wns ps, TNS $setup_tns ps"
puts $report "hold WNS $hold_wns ps, TNS $hold_tns ps"

# Each report is copied into the session's report, and the worst of its
# paths is returned as {slack startpoint endpoint}, or empty if it has none.
proc worst_path {title args} {
  with_output_to_variable text { report_checks -format full -digits 2 {*}$args }
  puts $::report "\n$title\n"
  puts $::report $text
  if {[string match "*No paths found.*" $text]} { return {} }
  set starts [regexp -all -inline -line {^Startpoint: (\S+)} $text]
  set ends [regexp -all -inline -line {^Endpoint: (\S+)} $text]
  set slacks [regexp -all -inline -line {^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  set count [llength [regexp -all -inline -line {^Path Type: } $text]]
  if {!$count || [llength $starts] != 2 * $count || [llength $ends] != 2 * $count || [llength $slacks] != 2 * $count} {
    fail "$::session: $title: $count paths with [expr {[llength $starts] / 2}] startpoints,\
      [expr {[llength $ends] / 2}] endpoints and [expr {[llength $slacks] / 2}] slacks"
  }
  set paths {}
  foreach {- start} $starts {- end} $ends {- slack} $slacks { lappend paths [list $slack $start $end] }
  return [lindex [lsort -real -index 0 $paths] 0]
}

proc path_text {path} {
  if {![llength $path]} { return "no path" }
  lassign $path slack start end
  return "$slack ps from $start to $end"
}

set worst_setup [worst_path "worst setup path of each group" -path_delay max -group_path_count 1]
set worst_hold [worst_path "worst hold path of each group" -path_delay min -group_path_count 1]
with_output_to_variable text { report_checks -path_delay max -format end -group_path_count 20 -digits 2 }
puts $report "\nsetup endpoints\n$text"
with_output_to_variable text { report_checks -path_delay min -format end -group_path_count 20 -digits 2 }
puts $report "\nhold endpoints\n$text"

# paths across the tile's boundary
set boundary {}
if {[llength $tiles]} {
  set classes {
    "spine to tile" {ins_valid ins_bank ins_addr rst_n}
    "tile to spine" {ins_ready cnt_retired busy}
    "tile to bank ports" {bank_req_sel bank_req_addr bank_req_tag}
    "bank ports to tile" {bank_cpl_valid bank_cpl_tag}
    "scan" {scan_en scan_in scan_out}
  }
  foreach {class ports} $classes {
    set pins {}
    foreach tile $tiles {
      foreach port $ports { lappend pins {*}[get_pins -quiet $tile/$port*] }
    }
    if {![llength $pins]} { fail "$session: no tile pins for $class" }
    foreach side {max min} {
      dict set boundary $class $side [worst_path "$class, $side" -path_delay $side -through $pins -group_path_count 1]
    }
  }
}

# reset gate path of each tile
# The tile's port budgets count from the mean clock arrival at its own
# registers, so each instance's rst_n arrival and the time that its ins_ready
# outputs need outside it are given against that mean, as the tile's input and
# output delays state them. rst_n is read at the first pin inside the tile and
# ins_ready at the last, so the wires inside the tile count as outside.
proc path_points {args} {
  with_output_to_variable text { report_checks -format full -fields input_pin -digits 2 {*}$args }
  if {[string match "*No paths found.*" $text]} { return {} }
  set points {}
  foreach {- time pin} [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $text] {
    lappend points [list $pin $time]
  }
  set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)$} $text]
  if {![regexp -line {^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack] || ![llength $points]
      || ![llength $edges]} {
    fail "$::session: path $args not understood"
  }
  return [list $points $slack [lindex $edges end]]
}

# midway between early and late arrival of clk's rising edge, or empty
proc clock_midway {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} { return {} }
  return [expr {($early + $late) / 2}]
}

proc tile_point {points tile side} {
  set found {}
  foreach point $points {
    if {[string match $tile/* [lindex $point 0]]} {
      set found $point
      if {$side eq "first"} { break }
    }
  }
  if {![llength $found]} { fail "$::session: the path has no pin inside $tile" }
  return $found
}

set reset_gate {}
if {[llength $tiles]} {
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {1 in [lmap out [get_pins -of_objects [$pin instance] -filter "direction == output"] { sta::is_clock $out }]} continue
    set name [get_full_name $pin]
    foreach tile $tiles {
      if {[string match $tile/* $name]} { dict lappend register_pins $tile $pin; break }
    }
  }
  set rows {}
  foreach tile $tiles {
    if {![dict exists $register_pins $tile]} { fail "$session: no registers found in $tile" }
    set sum 0.0
    set clocked 0
    foreach pin [dict get $register_pins $tile] {
      set time [clock_midway $pin]
      # an unused spare flop sits behind its group's tied clock gate
      if {$time eq "" && [string match */spare_* [get_full_name $pin]]} continue
      if {$time eq ""} { fail "$session: no clock arrival at [get_full_name $pin]" }
      set sum [expr {$sum + $time}]
      incr clocked
    }
    set mean [expr {$sum / $clocked}]
    set clock_arrival {}
    foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input"] {
      lappend clock_arrival {*}[clock_midway $pin]
    }
    if {![llength $clock_arrival]} { fail "$session: no clock arrival at the clock pin of $tile" }
    set clock_arrival [tcl::mathfunc::min {*}$clock_arrival]

    set path [path_points -path_delay max -through [get_pins $tile/rst_n] -through [get_pins $tile/ins_ready*]]
    if {![llength $path]} { fail "$session: no path from $tile/rst_n to its ins_ready outputs" }
    lassign $path points setup
    lassign [tile_point $points $tile first] first_pin reset_arrival
    set hold_path [path_points -path_delay min -through [get_pins $tile/rst_n] -through [get_pins $tile/ins_ready*]]
    if {![llength $hold_path]} { fail "$session: no hold path from $tile/rst_n to its ins_ready outputs" }
    set hold [lindex $hold_path 1]

    set outside {}
    foreach pin [get_pins $tile/ins_ready*] {
      set path [path_points -path_delay max -through $pin]
      if {![llength $path]} { fail "$session: no path through [get_full_name $pin]" }
      lassign $path points slack period
      lassign [tile_point $points $tile last] last_pin arrival
      lappend outside [list [expr {$mean + $period - $::setup_uncertainty - ($arrival + $slack)}] [get_full_name $pin]]
    }
    lassign [lindex [lsort -real -decreasing -index 0 $outside] 0] output_need output_pin

    lappend rows [list $tile $setup $hold [expr {$mean - $clock_arrival}] [expr {$reset_arrival - $mean}] \
      [expr {$reset_arrival - $clock_arrival}] $output_need $output_pin]
  }
  set header [format "%-8s %9s %9s %10s %10s %10s %10s  %s" tile setup hold insertion rst_n rst_n_pin ins_ready output]
  puts $report "\nreset gate path, rst_n to ins_ready through each tile, in ps: end-to-end slack, the tile's\
    insertion (clock pin to mean register arrival), rst_n at the tile against the mean and against the clock\
    pin, and the time that the worst ins_ready output needs outside the tile against the mean\n$header"
  foreach row $rows {
    puts $report [format "%-8s %+9.2f %+9.2f %10.2f %10.2f %10.2f %10.2f  %s" {*}$row]
  }
  set thinnest_setup [lindex [lsort -real -index 1 $rows] 0]
  set thinnest_hold [lindex [lsort -real -index 2 $rows] 0]
  set latest_reset [lindex [lsort -real -decreasing -index 4 $rows] 0]
  set longest_output [lindex [lsort -real -decreasing -index 6 $rows] 0]
  set reset_gate [list \
    [format "reset gate path (rst_n to ins_ready through each tile): setup %+.2f ps at %s, hold %+.2f ps at %s" \
      [lindex $thinnest_setup 1] [lindex $thinnest_setup 0] [lindex $thinnest_hold 2] [lindex $thinnest_hold 0]] \
    [format "tile budgets used: rst_n %.2f ps after the mean register arrival at %s, ins_ready %.2f ps outside at %s" \
      [lindex $latest_reset 4] [lindex $latest_reset 0] [lindex $longest_output 6] [lindex $longest_output 7]]]
}

# hold from register to register inside a tile
# The tile alone lists its worst endpoints, and the flat run times the same
# endpoints in every instance, so that the two can be set side by side.
set inside_count 50
set alone_file $out_dir/tile_${mode}_$corner.hold
if {![llength $tiles]} {
  set clock_pins [all_registers -clock_pins]
  set data_pins [all_registers -data_pins]
  with_output_to_variable text {
    report_checks -path_delay min -from $clock_pins -to $data_pins -endpoint_path_count 1 \
      -group_path_count $inside_count -format end -digits 2
  }
  set ends [regexp -all -inline -line {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text]
  if {![llength $ends]} { fail "$session: no register-to-register hold path in the tile" }
  set channel [open $alone_file w]
  foreach {- pin slack} $ends { puts $channel "$pin $slack" }
  close $channel
  puts $report "\nregister-to-register hold endpoints\n$text"
} elseif {[file isfile $alone_file]} {
  set alone {}
  set channel [open $alone_file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[scan $line "%s %f" pin slack] != 2} { fail "$session: $alone_file: '$line' not understood" }
    dict set alone $pin $slack
  }
  close $channel
  set register_clock_pins [all_registers -clock_pins]
  set differences {}
  set inside {}
  foreach tile $tiles {
    set clock_pins {}
    foreach pin $register_clock_pins {
      if {[string match $tile/* [get_full_name $pin]]} { lappend clock_pins $pin }
    }
    set data_pins {}
    foreach pin [dict keys $alone] { lappend data_pins [pin_named $tile/$pin] }
    with_output_to_variable text {
      report_checks -path_delay min -from $clock_pins -to $data_pins \
        -endpoint_path_count 1 -group_path_count [dict size $alone] -format end -digits 2
    }
    set ends [regexp -all -inline -line {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text]
    if {[llength $ends] / 3 != [dict size $alone]} {
      fail "$session: $tile: [expr {[llength $ends] / 3}] of the tile's [dict size $alone] hold endpoints timed"
    }
    foreach {- pin slack} $ends {
      set local [string range $pin [string length $tile/] end]
      lappend differences [expr {$slack - [dict get $alone $local]}]
      lappend inside $slack
    }
    puts $report "\nregister-to-register hold at the tile's endpoints, $tile\n$text"
  }
  set differences [lsort -real $differences]
  set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  set alone_worst [tcl::mathfunc::min {*}[dict values $alone]]
  set flat_worst [tcl::mathfunc::min {*}$inside]
  set inside_text [format "inside the tile flat minus alone at %d endpoints x %d instances: %+.2f to %+.2f ps, mean %+.2f; worst %.2f ps flat, %.2f alone" \
    [dict size $alone] [llength $tiles] [lindex $differences 0] [lindex $differences end] $mean $flat_worst $alone_worst]
  puts $report "\n$inside_text"
}

# summary
set verdict PASS
set negative {}
foreach {name value} [list "setup WNS" $setup_wns "hold WNS" $hold_wns] {
  if {$value < 0} { lappend negative "$name $value ps" }
}
if {[llength $negative]} { set verdict FAIL }

set lines [list "$session: setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps,\
  every loaded driver annotated"]
lappend lines "  mean clock arrival at the registers: [join $arrivals {, }]"
lappend lines "  worst setup [path_text $worst_setup]"
lappend lines "  worst hold [path_text $worst_hold]"
dict for {class sides} $boundary {
  lappend lines "  $class: setup [path_text [dict get $sides max]]; hold [path_text [dict get $sides min]]"
}
foreach line $reset_gate { lappend lines "  $line" }
if {[info exists inside_text]} { lappend lines "  $inside_text" }
if {[llength $negative]} { lappend lines "  negative slack: [join $negative {, }]" }
lappend lines "$session: $verdict"

puts $report "\n[join $lines \n]"
close $report
set channel [open $out_dir/$session.summary w]
puts $channel [join $lines \n]
close $channel
foreach line $lines { puts "flat_timing: $line" }
if {$verdict ne "PASS"} { exit 1 }

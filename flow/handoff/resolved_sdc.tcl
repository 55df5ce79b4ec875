source flow/common.tcl
source flow/stages.tcl

# Constraints of one level, mode and corner with the port delays' reference
# resolved on the final layout by OpenSTA, so that they read without the sign-off
# command's SDC helper. PHASE write reads the delivered SDC and writes the
# resolved copy with the worst slacks it gives; PHASE check reads the copy in
# a fresh session and fails unless it gives the same slacks.
set design [setting DESIGN vlsu_top]
set corner [setting CORNER slow]
set phase [setting PHASE write]
set netlist [setting NETLIST build/pnr/$design/final.v]
set spef_file [setting SPEF_FILE build/pnr/$design/final.spef]
set sdc_file [setting SDC_FILE constraints/$design.func.sdc]
set resolved [setting RESOLVED_FILE build/handoff/$design/$design.func.$corner.sdc]
set block_views [setting BLOCK_VIEWS {}]
set slack_file [setting SLACK_FILE $resolved.slack]

foreach file [concat [list $netlist $spef_file $sdc_file] $block_views] {
  if {![file isfile $file] || [file size $file] == 0} { error "$file is missing or empty" }
}

# the timer that sign-off uses, on the final netlist and its extracted wires
foreach lib [concat [cell_libraries $corner] $block_views] { read_liberty $lib }
read_verilog $netlist
link_design $design
read_spef $spef_file

# the slack at the 100 worst endpoints of each path group, as {endpoint slack ...}
proc group_slacks {delay} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} { continue }
    set slack [format %.3f [sta::time_sta_ui [$path_end slack]]]
    set endpoint [get_full_name [$path_end pin]]
    if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} { dict set found $endpoint $slack }
  }
  if {![dict size $found]} { error "no constrained $delay path" }
  return [lsort -stride 2 -index 0 $found]
}
proc worst {slacks} { tcl::mathfunc::min {*}[dict values $slacks] }

if {$phase eq "write"} {
  set clock_tree_built 1
  read_sdc $sdc_file
  set setup [group_slacks max]
  set hold [group_slacks min]
  write_sdc -digits 4 $resolved
  file mkdir [file dirname $slack_file]
  set channel [open $resolved]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*source\s} $text]} { error "$resolved still sources a script" }
  set channel [open $resolved w]
  puts $channel "# $design, [file tail $sdc_file] at the $corner corner, port delays referred to the register clock pin"
  puts $channel "# that the delivered constraints choose on this layout; written by OpenSTA from the final netlist and SPEF"
  puts -nonewline $channel $text
  close $channel
  set channel [open $slack_file w]
  puts $channel [list $setup $hold]
  close $channel
  puts "resolved: $design [file tail $sdc_file] $corner setup [worst $setup] hold [worst $hold] ps,\
    at [dict size $setup] setup endpoints"
} elseif {$phase eq "check"} {
  set channel [open $slack_file]
  lassign [read $channel] setup hold
  close $channel
  set channel [open $resolved]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*source\s} $text]} { error "$resolved sources a script" }
  read_sdc $resolved
  foreach {check delay} {setup max hold min} {
    set again [group_slacks $delay]
    set given [set $check]
    if {[dict keys $again] ne [dict keys $given]} {
      error "$resolved gives other worst $check endpoints than the delivered constraints"
    }
    dict for {endpoint slack} $given {
      if {abs([dict get $again $endpoint] - $slack) > 0.01} {
        error "$resolved gives $check slack [dict get $again $endpoint] ps at $endpoint, the delivered constraints $slack ps"
      }
    }
  }
  puts "resolved read back: $design [file tail $resolved] setup [worst $setup] hold [worst $hold] ps\
    at the same [dict size $setup] setup and [dict size $hold] hold endpoints as delivered"
} else {
  error "PHASE is write or check, not $phase"
}

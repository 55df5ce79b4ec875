# The worst setup path from the command valids runs through a net whose
# other loads lie far along the spine. A spare buffer beside the driver
# takes those loads, so the path's own stretch of the net is short.
set path [find_timing_paths -path_delay max -from [get_ports cmd_valid*] -corner [lindex $::repair_corners 0]]
set on_path {}
foreach pin [[$path path] pins] { lappend on_path [get_full_name $pin] }

# the driver on the path with the most wire to loads off it beyond the split distance
set split_distance 20.0
set best {}
foreach pin $on_path {
  set iterm [change_iterm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { continue }
  set driver [change_center [$iterm getInst]]
  set far {}
  set reach 0.0
  foreach load [[$iterm getNet] getITerms] {
    set name [[$load getInst] getName]/[[$load getMTerm] getName]
    if {![$load isInputSignal] || $name in $on_path} { continue }
    set distance [change_distance $driver [change_center [$load getInst]]]
    if {$distance < $split_distance} { continue }
    lappend far $name
    set reach [expr {$reach + $distance}]
  }
  if {[llength $far] && ($best eq {} || $reach > [lindex $best 0])} { set best [list $reach $pin $far] }
}
if {$best eq {}} { error "no net on the path has loads beyond $split_distance um" }
lassign $best reach driver far

change_cell valid_far buf -near [list $driver]
change_connect valid_far/A $driver
foreach pin $far { change_move $pin valid_far }

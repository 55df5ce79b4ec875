# The top's worst setup path runs through a net whose other loads have time
# to spare. A spare buffer beside the driver takes those loads, so the path's
# driver sees little more than its own next pin.
set corner [lindex $::repair_corners 0]
set path ""
foreach end [find_timing_paths -path_delay max -corner $corner] {
  if {$path eq "" || [$end slack] < [$path slack]} { set path $end }
}
set path_slack [sta::time_sta_ui [$path slack]]

# data pins of the path, from its end back to the launching pin
set on_path {}
set start [string map {\\ {}} [get_full_name [$path startpoint]]]
foreach pin [[$path path] pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  lappend on_path $name
  if {$name eq $start} { break }
}

# A load moves only if its own paths keep the margin over the path's slack,
# so that the buffer's delay cannot make it the new worst path. The net with
# the most loads to move is split.
set margin 60.0
set best {}
foreach pin $on_path {
  set iterm [change_iterm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { continue }
  set moving {}
  foreach load [[$iterm getNet] getITerms] {
    set name [[$load getInst] getName]/[[$load getMTerm] getName]
    if {![$load isInputSignal] || $name in $on_path} { continue }
    set through [find_timing_paths -path_delay max -through [change_sta_pin $name] -corner $corner]
    if {$through ne "" && [sta::time_sta_ui [$through slack]] < $path_slack + $margin} { continue }
    lappend moving $name
  }
  if {[llength $moving] >= 2 && ($best eq {} || [llength $moving] > [llength [lindex $best 1]])} {
    set best [list $pin $moving]
  }
}
if {$best eq {}} { error "no net on the worst path has two loads with $margin ps to spare" }
lassign $best driver moving

change_cell fanout_split buf -near [list $driver]
change_connect fanout_split/A $driver
foreach pin $moving { change_move $pin fanout_split }

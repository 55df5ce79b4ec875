# The top's worst setup paths run through nets whose other loads have time
# to spare. A spare buffer beside the driver takes those loads, so the path's
# driver sees little more than its own next pin. Of the worst paths, one an
# endpoint, the net with the most such loads is split: with only a few, the
# new wire to the spare costs more than the load it takes off.
set corner [lindex $::repair_corners 0]
set paths [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0} }}} \
  [find_timing_paths -path_delay max -corner $corner -group_path_count 50 -endpoint_path_count 1]]

# A load moves only if its own paths keep the margin over the path's slack,
# so that the buffer's delay cannot make it the new worst path. The net with
# the most loads to move is split.
set margin 60.0
set best {}
foreach path $paths {
  set path_slack [sta::time_sta_ui [$path slack]]

  # data pins of the path, from its end back to the launching pin
  set on_path {}
  set start [string map {\\ {}} [get_full_name [$path startpoint]]]
  foreach pin [[$path path] pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    lappend on_path $name
    if {$name eq $start} { break }
  }

  foreach pin $on_path {
    set iterm [change_iterm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { continue }
    set moving {}
    foreach load [[$iterm getNet] getITerms] {
      set name [[$load getInst] getName]/[[$load getMTerm] getName]
      if {![$load isInputSignal] || $name in $on_path} { continue }
      set tight 0
      foreach through [find_timing_paths -path_delay max -through [change_sta_pin $name] -corner $corner] {
        if {[sta::time_sta_ui [$through slack]] < $path_slack + $margin} { set tight 1 }
      }
      if {$tight} { continue }
      lappend moving $name
    }
    if {[llength $moving] >= 2 && ($best eq {} || [llength $moving] > [llength [lindex $best 1]])} {
      set best [list $pin $moving [get_full_name [$path endpoint]] $path_slack]
    }
  }
}
if {$best eq {}} { error "no net on the [llength $paths] worst paths has two loads with $margin ps to spare" }
lassign $best driver moving endpoint path_slack
puts "change: path to $endpoint at [format %.1f $path_slack] ps, [llength $moving] loads of $driver move"

change_cell fanout_split buf -near [list $driver]
change_connect fanout_split/A $driver
foreach pin $moving { change_move $pin fanout_split }

# laypnr's options for the tile's layout stages

# The tree builder spends skew on timing unless -max_skew bounds it.
proc tool_options {command} {
  if {$command eq "clock_tree_synthesis"} {
    return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
  }
  # On a routed level, repair moves no placed cell, and hold repair pads only
  # the ends under the margin. Without -hold_missed_only it also kept slack in
  # hand at ends that met it: 1,028 buffers for 13 ends on the routed top.
  if {$command eq "eco_repair_timing"} {
    return {-skip_cell_moves -skip_placing_again}
  }
  if {$command eq "eco_hold_repair"} {
    return {-skip_cell_moves -skip_placing_again -hold_missed_only}
  }
  return {}
}

# Timing-driven placement and setup repair give slack beyond the margin back
# as area. Without it the tile's placement spent 276 um2 on timing and ended
# 72 ps over the setup margin, and the routed tile left the utilization band.
proc tool_settings {} {
  set_opt_config -spend_slack 1
}

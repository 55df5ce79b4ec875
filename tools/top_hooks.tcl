# laypnr's options for the top's layout stages

# The tree builder spends skew on timing unless -max_skew bounds it.
proc tool_options {command} {
  if {$command eq "clock_tree_synthesis"} {
    return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
  }
  # On a routed level, repair moves no placed cell, and hold repair pads only
  # the ends under the margin. Without -hold_missed_only it also kept slack in
  # hand at ends that met it: 1,028 buffers for 13 ends on the routed top.
  # The first setup repair on the global routes changes a few cells of the
  # failing paths at a time. Without -few_cells, 15 ends 1 to 11 ps short on
  # the tiles' scan inputs set off the sizing of the whole top there, and
  # again in the second repair: 40,209 cells routed, against 30,920 at the
  # end of the stage with it.
  if {$command eq "groute_first_repair_timing"} {
    return {-few_cells}
  }
  if {$command eq "eco_repair_timing"} {
    return {-skip_cell_moves -skip_placing_again}
  }
  if {$command eq "eco_hold_repair"} {
    return {-skip_cell_moves -skip_placing_again -hold_missed_only}
  }
  return {}
}

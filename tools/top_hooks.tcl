# laypnr's options for the top's layout stages

# The tree builder spends skew on timing unless -max_skew bounds it.
proc tool_options {command} {
  if {$command eq "clock_tree_synthesis"} {
    return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
  }
  return {}
}

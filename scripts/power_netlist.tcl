source flow/common.tcl

set placed_def $::env(PLACED_DEF)
set work_dir $::env(POWER_DIR)

read_views typical
read_def $placed_def
set block [ord::get_db_block]

# plain names for the simulator
# Flat names such as u_window.valid_q\[9\] turn into scopes in the simulator's
# activity file, where the reader no longer finds their pins. Instances and
# nets are renamed to letters, digits and underscores, and the power run reads
# the renamed layout, so both sides use the same names.
proc plain_name {name taken_var} {
  upvar $taken_var taken
  set plain [regsub -all {[^A-Za-z0-9_]} $name _]
  if {[regexp {^[0-9]} $plain]} { set plain n$plain }
  set candidate $plain
  set suffix 0
  while {[info exists taken($candidate)]} { set candidate ${plain}_[incr suffix] }
  set taken($candidate) 1
  return $candidate
}

set renamed_instances 0
foreach inst [$block getInsts] { set taken_instances([$inst getName]) 1 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} { continue }
  $inst rename [plain_name $name taken_instances]
  incr renamed_instances
}

set renamed_nets 0
foreach net [$block getNets] { set taken_nets([$net getName]) 1 }
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] || [$net getBTerms] ne ""} { continue }
  $net rename [plain_name $name taken_nets]
  incr renamed_nets
}
puts "renamed: $renamed_instances instances, $renamed_nets nets"

# netlist and layout under the same names, without taps, fill or decaps
set physical {}
set cells {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set name [$master getName]
  set signal_pins 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {$signal_pins && [get_lib_cells -quiet $name] ne ""} {
    lappend cells $name
  } else {
    lappend physical $name
  }
}
write_def $work_dir/placed.def
write_verilog -remove_cells $physical $work_dir/placed.v

# cells and libraries for the simulation models
set channel [open $work_dir/cells.txt w]
puts $channel [join [lsort $cells] \n]
close $channel
set channel [open $work_dir/libraries.txt w]
puts $channel [join [cell_libraries typical] \n]
close $channel
puts "placed: [llength [$block getInsts]] instances of [llength $cells] cells"

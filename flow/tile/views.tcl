source flow/common.tcl
source flow/tile/settings.tcl

set stage [setting STAGE 6_place]
set corner [setting CORNER slow]

# one corner a session
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, which would hide hold misses at the top.
foreach lib [cell_libraries $corner] { read_liberty $lib }
read_db $results_dir/$stage.odb
source $rc_script

# The views are timed without set_driving_cell, since write_timing_model counts
# the clock port's driver into every arc. The top drives the pins itself.
set view_dir $results_dir/views/$corner
file mkdir $view_dir
foreach file [glob [file dirname $sdc_file]/$design_name.*.sdc] {
  set source [open $file]
  set copy [open $view_dir/[file tail $file] w]
  foreach line [split [read -nonewline $source] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $copy $line }
  }
  close $source
  close $copy
}

if {[stage_has_tree $stage]} { set clock_tree_built 1 }
read_sdc $view_dir/[file tail $sdc_file]
if {[stage_has_tree $stage]} { set_propagated_clock [all_clocks] }

if {[stage_is_routed $stage]} {
  read_spef $results_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design_name}_$corner $results_dir/${design_name}_$corner.lib

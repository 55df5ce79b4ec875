source flow/common.tcl
source flow/stages.tcl

set design [setting DESIGN vlsu_top]
set corner [setting CORNER slow]
set abstract [setting ABSTRACT $design.lef]
set view [setting VIEW ${design}_$corner.lib]
set sdc_file [setting SDC_FILE constraints/$design.func.sdc]
set wrapper [setting WRAPPER ${design}_wrapper.v]

# the block alone, under a wrapper with the same ports
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $abstract
foreach lib [cell_libraries $corner] { read_liberty $lib }
read_liberty $view
read_verilog $wrapper
link_design ${design}_wrapper

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "the abstract has no macro $design" }
if {[llength [get_lib_cells -quiet */$design]] != 1} { error "the view has no cell $design, or more than one" }

# each pin of the abstract is a pin of the view, in the same direction
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  set name [$mterm getName]
  set pin [get_pins -quiet "u_block/$name"]
  if {$pin eq ""} { error "the view has no pin $name" }
  set direction [string tolower [$mterm getIoType]]
  if {[get_property $pin direction] ne $direction} {
    error "$name is $direction in the abstract and [get_property $pin direction] in the view"
  }
  incr pins
}

# constraints on the wrapper, and a timed path through the view's arcs
read_sdc $sdc_file
if {![llength [all_clocks]]} { error "the constraints define no clock" }
set path_end [lindex [find_timing_paths -path_delay max] 0]
if {$path_end eq "" || [$path_end is_unconstrained]} { error "no constrained path through the view" }
report_checks -path_delay min_max -digits 1
puts "read back: $design, $pins pins, [llength [all_clocks]] clocks, [file tail $sdc_file] at $corner"

source flow/common.tcl
source flow/top/settings.tcl

set design_name vlsu_top
set stage [setting STAGE 9_eco]
set abstract [setting ABSTRACT $results_dir/$design_name.lef]
set supply_layer M9

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_lef
read_db $results_dir/$stage.odb

# each layer that the top uses is blocked over the whole die, under its pins
write_abstract_lef -bloat_occupied_layers $abstract

set stream [open $abstract]
set text [read $stream]
close $stream
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set signal_top [[$tech findLayer $max_routing_layer] getRoutingLevel]
set supply_top [[$tech findLayer $supply_layer] getRoutingLevel]

# supply pins on the bump straps
foreach net {VDD VSS} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin] || ![string match "*LAYER $supply_layer ;*" $pin]} {
    error "the abstract has no $net pin on $supply_layer"
  }
}

# every signal port as a pin, none above the top's routing layers
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  incr ports
  set name [$bterm getName]
  set pattern "\n  PIN [string map {\[ \\\[ \] \\\]} $name]\n(.*?)\n  END "
  if {![regexp $pattern $text -> pin]} { error "the abstract has no pin $name" }
  foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $pin] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $signal_top} { error "pin $name is on $layer, above $max_routing_layer" }
  }
}

# obstructions on every layer that the supply straps and the signal routes use
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} { error "the abstract has no obstructions" }
set blocked [lsort -unique [regexp -all -inline {M\d+} [regexp -all -inline {LAYER M\d+} $obstructions]]]
set used {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} { lappend used [[$box getTechLayer] getName] }
    }
  }
}
for {set level [[$tech findLayer $min_routing_layer] getRoutingLevel]} {$level <= $signal_top} {incr level} {
  lappend used [[$tech findRoutingLayer $level] getName]
}
set used [lsort -unique $used]
foreach layer $used {
  if {$layer ni $blocked} { error "the abstract has no obstruction on $layer, which the top uses" }
}
foreach layer $blocked {
  if {[[$tech findLayer $layer] getRoutingLevel] > $supply_top} { error "the abstract blocks $layer, above $supply_layer" }
}
puts "abstract: $ports signal pins, VDD and VSS on $supply_layer, obstructions on [join $blocked {, }]"

source flow/common.tcl
source flow/tile/settings.tcl

set stage [setting STAGE 6_place]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $results_dir/$stage.odb

# each layer that the tile uses is blocked over the whole die, under its pins
write_abstract_lef -bloat_occupied_layers $results_dir/$design_name.lef

# the top reaches the tile on M7 and above only
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set stream [open $results_dir/$design_name.lef]
set text [read $stream]
close $stream
foreach {-> layer} [regexp -all -inline {LAYER (M\d+) ;} $text] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
    error "the abstract uses $layer, above $max_routing_layer"
  }
}
foreach net {VDD VSS} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin] || ![string match "*LAYER $max_routing_layer ;*" $pin]} {
    error "the abstract has no $net pin on $max_routing_layer"
  }
}

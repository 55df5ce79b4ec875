source flow/common.tcl
source flow/top/settings.tcl

set stage [setting STAGE 4_detail_place]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_lef
read_def $results_dir/$stage.def

# Placed, cells, tiles and the M9 bump columns are drawn, since rails and
# signal wires would hide the cells. Routed, the signal wires are drawn
# without the supply, whose M6 straps would cover the spine.
if {[stage_is_routed $stage]} {
  set hidden {M8 M9 V8 V9 Pad}
  set nets [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
} else {
  set hidden {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad}
  set nets [list -display_option {Nets/Signal false}]
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$options {*}$nets $results_dir/$stage.png

source flow/common.tcl
source flow/top/settings.tcl

set stage [setting STAGE 4_detail_place]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_lef
read_def $result_dir/$stage.def

# cells, tiles and the M9 bump columns; rails and signal wires would hide the cells
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$options -display_option {Nets/Signal false} $result_dir/$stage.png

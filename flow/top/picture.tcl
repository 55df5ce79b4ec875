source flow/common.tcl
source flow/top/settings.tcl

set stage [setting STAGE 4_detail_place]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_lef
read_def $result_dir/$stage.def

# cells and the upper grid, without the rails that would hide them
gui::set_display_controls "Layers/*" visible false
foreach layer {M7 M8 M9} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Nets/Signal" visible false
save_image -resolution 0.2 $result_dir/$stage.png

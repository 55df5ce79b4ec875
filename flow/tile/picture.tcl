source flow/common.tcl
source flow/tile/settings.tcl

set stage [setting STAGE 6_place]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $results_dir/$stage.def

save_image -resolution [setting RESOLUTION 0.05] $results_dir/$stage.png

source flow/common.tcl
source flow/top/settings.tcl
source flow/top/query.tcl
source flow/eco.tcl
set_thread_count $threads

eco_take 9_eco 8_finish
eco_load 9_eco
eco_rounds 9_eco 8_finish

write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_sdc $results_dir/final.sdc
file copy -force $results_dir/9_eco.spef $results_dir/final.spef
report_tile_clocks $reports_dir/9_eco_tiles.txt

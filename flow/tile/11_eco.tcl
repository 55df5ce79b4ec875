source flow/common.tcl
source flow/tile/settings.tcl
source flow/eco.tcl

eco_take 11_eco 10_finish
eco_load 11_eco
eco_rounds 11_eco 10_finish

write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_sdc $results_dir/final.sdc
file copy -force $results_dir/11_eco.spef $results_dir/final.spef

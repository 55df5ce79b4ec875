source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(TILE_LEF)
read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST_OUT)

source flow/common.tcl
source flow/tile/settings.tcl

load_stage 3_grid

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
global_connect
check_supplies

save_stage 4_taps

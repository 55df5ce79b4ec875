source flow/common.tcl
source flow/tile/settings.tcl
source flow/scan.tcl

load_stage 4_taps

scan_swap_flops $scan_enable
global_connect
check_supplies
report_design_area

save_stage 5_scan

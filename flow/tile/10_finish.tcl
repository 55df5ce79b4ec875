source flow/common.tcl
source flow/tile/settings.tcl

load_stage 9_droute $repair_corners

set antennas [check_antennas -report_file $reports_dir/10_finish_antenna.txt]
if {$antennas} { error "$antennas antenna violations" }

filler_placement $fill_cells
global_connect
check_placement
check_supplies
drt::check_drc -output_file $reports_dir/10_finish_drc.rpt

save_stage 10_finish
extract_stage 10_finish
report_stage 10_finish

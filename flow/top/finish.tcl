source flow/common.tcl
source flow/top/settings.tcl
source flow/top/query.tcl
set_thread_count $threads

load_stage 7_droute $repair_corners

set antennas [check_antennas -report_file $reports_dir/8_finish_antenna.txt]
if {$antennas} { error "$antennas antenna violations" }

filler_placement $fill_cells
global_connect
check_placement
check_supplies
drt::check_drc -output_file $reports_dir/8_finish_drc.rpt

# The fences only steer placement, and OpenROAD's check_placement stops with
# a range error on a database that still holds them, so the final one has none.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

save_stage 8_finish
extract_stage 8_finish
report_stage 8_finish
report_tile_clocks $reports_dir/8_finish_tiles.txt

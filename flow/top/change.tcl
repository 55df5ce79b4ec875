source flow/common.tcl
source flow/top/settings.tcl
source flow/top/query.tcl
source flow/change.tcl
set_thread_count $threads

change_stage 9_eco

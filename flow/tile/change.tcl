source flow/common.tcl
source flow/tile/settings.tcl
source flow/change.tcl

change_stage 11_eco

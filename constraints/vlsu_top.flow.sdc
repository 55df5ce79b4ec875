source [file join [file dirname [info script]] vlsu_top.func.sdc]

# Layout times the functional mode with scan_en free, so that repair also
# fixes hold on the shift paths that sign-off times in the shift mode.
unset_case_analysis [get_ports scan_en]

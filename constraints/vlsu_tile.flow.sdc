source [file join [file dirname [info script]] vlsu_tile.func.sdc]

# Layout times the functional mode with scan_en free, so that repair also
# fixes hold on the shift paths that sign-off times in the shift mode.
unset_case_analysis [get_ports scan_en]

# Layout loads both corners, and the port budgets then count from the one
# register nearest the mean arrival at both, while sign-off times each corner
# on its own and takes the register nearest that corner's mean. On the layout
# of the spare cells the inputs' hold read 2.4 to 2.7 ps thinner in sign-off
# at the fast corner than here, so their earliest arrival is taken 5 ps
# sooner, and repair keeps the hold margin where sign-off measures it.
set_input_delay {*}$outside -min -5 [get_ports {rst_n ins_valid ins_bank ins_addr bank_cpl_valid bank_cpl_tag scan_en scan_in}]

source [file join [file dirname [info script]] vlsu_top.func.sdc]

# Layout times the functional mode with scan_en free, so that repair also
# fixes hold on the shift paths that sign-off times in the shift mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, at the 100 MHz shift rate,
# and no sign-off mode times it as data at clk's rate. Its setup into clk
# flops and the tiles is taken over the shift period (eight clk periods), and
# its hold stays on the launching edge.
set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 7 -from [get_ports scan_en] -to [get_clocks clk]

# The same holds for the configuration side's flops, where the clk to cfg_clk
# bound of one clk period would take precedence. scan_en reaches them through
# its own buffer tree, which is balanced across the die and too slow for that
# bound, so their setup is taken over the shift period (one cfg_clk period).
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk]

# The input budgets count from the mean clock arrival at the registers. Flat
# timing takes the tiles' registers into that mean as well, and read the
# command inputs' hold 4 ps thinner than layout (+11.2 ps on cmd_stride[10]
# against +15.2 ps at the repair stage's end), so their earliest arrival is
# taken 6 ps sooner here, and repair keeps the hold margin in both readings.
set_input_delay {*}$outside -min -6 [get_ports {cmd_valid cmd_base cmd_stride cmd_last ret_ready bank_cpl_valid bank_cpl_tag}]
set_input_delay {*}$outside -min -6 [concat [get_ports scan_en] $core_scan_in]

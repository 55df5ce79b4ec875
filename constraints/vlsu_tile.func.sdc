# clock: the gated clock from the root gate in the tile's slice of the top
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# scan shift is off in the functional mode, so its paths are left to the shift mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads, as at the top's ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {bank_cpl_valid bank_cpl_tag}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n ins_valid ins_bank ins_addr scan_en scan_in}]
set_load 10 [get_ports {bank_req_sel bank_req_addr bank_req_tag}]
set_load 4 [get_ports {ins_ready cnt_retired busy scan_out}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine side
# The slice registers sit beside these pins. 250 ps covers their clock-to-output
# (about 90 ps at the slow corner), the wire, and up to 130 ps between the
# slice's clock and the tile's mean arrival.
set_input_delay {*}$outside -max 250 [get_ports {ins_valid ins_bank ins_addr}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n ins_valid ins_bank ins_addr}]

# rst_n passes the port's reset gate to ins_ready within the cycle, so both
# budgets are the routed top's own figures at the slow corner, each with the
# top's 20 ps setup margin, rounded up to 5 ps (Specification, Timing budgets).
# the slice's tile-reset flop reaches the tile 190 ps after the tile's mean clock arrival
set_input_delay {*}$outside -max 215 [get_ports rst_n]
# ins_ready needs 719 ps from the tile's output buffer to the top's port registers
set_output_delay {*}$outside -max 740 [get_ports ins_ready]

# busy and the counts go to slice registers and keep 900 ps, which a
# flop-driven output meets in its 312 ps.
set_output_delay {*}$outside -max 900 [get_ports {cnt_retired busy}]
set_output_delay {*}$outside -min 0 [get_ports {ins_ready cnt_retired busy}]

# bank side
# The top's budget is 680 ps out and 625 ps in, outside the top. The path
# between tile pin and top port (edge-strip buffer, port buffer, wire) and the
# offset between the tile's and the top's mean clock arrival add 120 ps to the
# first and 125 ps to the second.
set_output_delay {*}$outside -max 800 [get_ports {bank_req_sel bank_req_addr bank_req_tag}]
set_output_delay {*}$outside -min 0 [get_ports {bank_req_sel bank_req_addr bank_req_tag}]
set_input_delay {*}$outside -max 750 [get_ports {bank_cpl_valid bank_cpl_tag}]
set_input_delay {*}$outside -min 0 [get_ports {bank_cpl_valid bank_cpl_tag}]

# scan
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# every register shifts in this mode, so only the chains are timed through scan inputs
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {bank_cpl_valid bank_cpl_tag}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n ins_valid ins_bank ins_addr scan_en scan_in}]
set_load 10 [get_ports {bank_req_sel bank_req_addr bank_req_tag}]
set_load 4 [get_ports {ins_ready cnt_retired busy scan_out}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port: 40% of the period outside
set inputs [get_ports {rst_n ins_valid ins_bank ins_addr bank_cpl_valid bank_cpl_tag scan_en scan_in}]
set outputs [get_ports {ins_ready cnt_retired busy bank_req_sel bank_req_addr bank_req_tag scan_out}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# clocks: both at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# every register shifts in this mode, so only the chains are timed through scan inputs
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {bank_cpl_valid bank_cpl_tag}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk rst_n cfg_rst_n cmd_valid cmd_base cmd_stride cmd_last ret_ready cfg_req cfg_we cfg_addr cfg_wdata scan_en scan_in}]
set_load 10 [get_ports {bank_req_sel bank_req_addr bank_req_tag}]
set_load 4 [get_ports {cmd_ready ret_valid ret_count ret_last cfg_ack cfg_rdata scan_out}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# every port: 40% of the period outside
# chain 3 holds the configuration side's flops alone, so it is timed on cfg_clk
set inputs [get_ports {cmd_valid cmd_base cmd_stride cmd_last ret_ready bank_cpl_valid bank_cpl_tag scan_en}]
set outputs [get_ports {cmd_ready ret_valid ret_count ret_last bank_req_sel bank_req_addr bank_req_tag}]
for {set chain 0} {$chain < 52} {incr chain} {
  if {$chain == 3} { continue }
  lappend inputs [get_ports "scan_in\[$chain\]"]
  lappend outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$cfg_outside -max 4000 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata scan_in[3]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata scan_in[3]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {cfg_ack cfg_rdata scan_out[3]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata scan_out[3]}]

# resets
# Both resets are asynchronous at the pins and pass a two-flop synchronizer in
# each domain that they clear. The bound is the functional mode's.
set_max_delay 750 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# control-port crossings
# The two clocks come from separate pins in this mode too. No chain joins
# them: chain 3 holds the cfg_clk flops alone, so no lockup latch is needed.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# no hold relation exists between the two asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

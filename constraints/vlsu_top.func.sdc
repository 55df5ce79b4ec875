# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# scan shift is off in the functional mode, so its paths are left to the shift mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads: the banks sit across a channel, the sequencer is adjacent
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {bank_cpl_valid bank_cpl_tag}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk rst_n cfg_rst_n cmd_valid cmd_base cmd_stride cmd_last ret_ready cfg_req cfg_we cfg_addr cfg_wdata scan_en scan_in}]
set_load 10 [get_ports {bank_req_sel bank_req_addr bank_req_tag}]
set_load 4 [get_ports {cmd_ready ret_valid ret_count ret_last cfg_ack cfg_rdata scan_out}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# stream commands and retire pointers
set_input_delay {*}$outside -max 500 [get_ports {cmd_valid cmd_base cmd_stride cmd_last ret_ready}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_base cmd_stride cmd_last ret_ready}]
set_output_delay {*}$outside -max 500 [get_ports {cmd_ready ret_valid ret_count ret_last}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_ready ret_valid ret_count ret_last}]

# bank requests and completions
set_output_delay {*}$outside -max 680 [get_ports {bank_req_sel bank_req_addr bank_req_tag}]
set_output_delay {*}$outside -min 0 [get_ports {bank_req_sel bank_req_addr bank_req_tag}]
set_input_delay {*}$outside -max 625 [get_ports {bank_cpl_valid bank_cpl_tag}]
set_input_delay {*}$outside -min 0 [get_ports {bank_cpl_valid bank_cpl_tag}]

# control port
set_input_delay {*}$cfg_outside -max 4500 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_output_delay {*}$cfg_outside -max 4500 [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata}]

# scan
# Chain 3 holds the configuration side's flops alone, so its ports are timed
# on cfg_clk, at 40% of that clock's period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 52} {incr chain} {
  if {$chain == 3} { continue }
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 500 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$outside -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$outside -max 500 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[3]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[3]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[3]}]

# resets
# Both resets are asynchronous at the pins and pass a two-flop synchronizer in
# each domain that they clear, so there is no edge to hold against. The bound
# gives the wire to the first stages the 60% of a clk period that the 40% rule
# leaves inside the block.
set_max_delay 750 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# control-port crossings
# clk and cfg_clk are asynchronous. Requests and acknowledges cross through
# two-flop synchronizers, and the words that they qualify stay stable for two
# destination cycles first, so one clk period bounds the skew within a word.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# no hold relation exists between the two asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# CLOCKS
create_clock -name clk_core -period 7.1428 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name lane_clk -period 8.0 [get_ports lane_clk]
set_clock_uncertainty -setup 0.25 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan off, so the lane clock mux passes lane_clk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# LANE INPUTS
# The pins' window (1.6 to 4.4 ns after the lane clock's rising edge) widened
# by 0.3 ns each way for the mismatch of the top's spine between the lane
# clock and its data bits.
set lane_inputs [get_ports {lane_data[*] lane_frame}]
set_input_delay -clock lane_clk -max 4.7 $lane_inputs
set_input_delay -clock lane_clk -min 1.3 $lane_inputs

# CORE PORTS
# Each port is registered on both sides on clk_core. The top's flop and its
# wire across the band take 4.0 ns of the period, measured from the mean clock
# arrival, and the channel keeps the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set configuration_inputs [get_ports {channel_id[*] cfg_valid cfg_write cfg_space[*] cfg_tone \
  cfg_addr[*] cfg_clear cfg_wdata[*]}]
set configuration_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata[*]}]
set shot_inputs [get_ports {shot_valid shot_tone shot_context[*] shot_window[*] shot_early[*] \
  shot_repeat[*]}]
set shot_outputs [get_ports {shot_ready[*]}]
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set timebase_inputs [get_ports {timebase_load timebase_value[*]}]
set lane_scan_input [get_ports {scan_in[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set scan_outputs [get_ports {scan_out[*]}]

foreach ports [list $configuration_inputs $shot_inputs $result_inputs $timebase_inputs $core_scan_inputs] {
  set_input_delay {*}$outside -max 4.0 $ports
  set_input_delay {*}$outside -min 0.0 $ports
}

# scan_in[0] starts the lane domain's chain and reaches lane registers only,
# so its budget counts from the lane clock. Against clk_core it would be a
# crossing whose bound the budget alone uses up.
set lane_outside [at_mean_arrival lane_clk]
set_input_delay {*}$lane_outside -max 4.0 $lane_scan_input
set_input_delay {*}$lane_outside -min 0.0 $lane_scan_input

foreach ports [list $configuration_outputs $shot_outputs $result_outputs $scan_outputs] {
  set_output_delay {*}$outside -max 4.0 $ports
  set_output_delay {*}$outside -min 0.0 $ports
}

# RESETS
# Both resets are asserted asynchronously and released through each domain's
# own synchronizer, so they are bounded rather than timed to a clock.
set resets [get_ports {rst_core_n lane_rst_n}]
set_max_delay 6.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# LANE TO CORE CROSSINGS
# The lane FIFO passes Gray-coded pointers through two-flop synchronizers and
# its entries are read only after the write pointer has arrived. The bound
# keeps the skew between pointer bits below one period of either clock.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks lane_clk]

# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# The front-end keeps the lane clock running during shift, and the lane clock
# mux holds it off every register.
create_clock -name lane_clk -period 8.0 [get_ports lane_clk]
set_clock_uncertainty -setup 0.25 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan mode: the lane clock mux selects clk_core, so the lane domain and the
# lane FIFO's crossings are timed as clk_core paths. scan_en is left free so
# that the capture cycle is timed as well as the shift.
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS
# Every port is timed on clk_core at the 25 MHz shift clock. The top's pins
# have 10 ns outside, and the channel leaves the top half of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set inputs [get_ports {lane_data[*] lane_frame channel_id[*] cfg_valid cfg_write cfg_space[*] \
  cfg_tone cfg_addr[*] cfg_clear cfg_wdata[*] shot_valid shot_tone shot_context[*] \
  shot_window[*] shot_early[*] shot_repeat[*] res_ready timebase_load timebase_value[*] \
  scan_en scan_in[*]}]
set outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata[*] shot_ready[*] res_valid res_data[*] \
  scan_out[*]}]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# RESETS
# In scan mode the reset pins drive every register directly, bypassing the
# synchronizers. They are asynchronous to the tester's clock, so they are
# bounded rather than timed.
set resets [get_ports {rst_core_n lane_rst_n}]
set_max_delay 6.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 8.0 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 0.25 [get_clocks lane_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk*]

# MODE
# Scan mode: every channel runs its lane logic on clk_core, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# CHANNEL RESULT BITS
# Channels send only decision and aborted words, in which bits 63, 62 and 48
# are always zero. Each channel ties them low, so its view has no arc for
# them, and they are held at that value here.
set_case_analysis 0 [get_pins {u_channel*/res_data[48] u_channel*/res_data[62] u_channel*/res_data[63]}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# DATA PORTS
# scan_en stays free, so both the shift and the capture cycle are timed.
set outside [at_mean_arrival clk_core]
set lane_chain_inputs {}
set lane_chain_outputs {}
set core_chain_inputs {}
set core_chain_outputs {}
for {set index 0} {$index < 20} {incr index} {
  if {$index < 16 && $index % 4 == 0} {
    lappend lane_chain_inputs scan_in\[$index\]
    lappend lane_chain_outputs scan_out\[$index\]
  } else {
    lappend core_chain_inputs scan_in\[$index\]
    lappend core_chain_outputs scan_out\[$index\]
  }
}
set data_inputs [get_ports [concat {cmd_valid cmd_data[*] res_ready scan_en} $core_chain_inputs]]
set data_outputs [get_ports [concat {cmd_ready res_valid res_data[*]} $core_chain_outputs]]
set_input_delay {*}$outside -max 10.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 10.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# LANE INPUTS
set lane_inputs [get_ports {lane_data* lane_frame*}]
# The tester holds the lane inputs steady through shift and capture, because
# the front-end launches them on its own forwarded clock, which scan test does
# not control. The channel's view checks them against lane_clk, which clocks
# nothing in this mode, so only the wire to the channel pins is bounded.
set_max_delay 6.0 -ignore_clock_latency -from $lane_inputs
# Held inputs launch nothing, so there is no edge to hold against.
set_false_path -hold -from $lane_inputs

# LANE CHAINS
# Chain 4c of channel c runs through its lane flops, which the channel's view
# times against lane_clk even though clk_core clocks them in this mode. The
# ports are bounded like the lane inputs.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports $lane_chain_inputs]
set_max_delay 6.0 -ignore_clock_latency -to [get_ports $lane_chain_outputs]
# No register of the top captures them, and the channel's lane flops are timed inside it.
set_false_path -hold -from [get_ports $lane_chain_inputs]
# No register of the top launches them, and the channel's lane flops are timed inside it.
set_false_path -hold -to [get_ports $lane_chain_outputs]

# RESETS
set resets [get_ports {rst_core_n lane_rst*_n}]
# Resets are asynchronous to every clock. Their assertion is bounded here, and release is sequenced by the tester.
set_max_delay 6.0 -ignore_clock_latency -from $resets
# Of those 6.0 ns the top's wire to a channel's reset pins gets 2.0 ns and the
# channel's own reset tree the rest, because the channel's view understates
# that tree and only flat timing of both levels sees the whole path.
set_max_delay 2.0 -ignore_clock_latency -from $resets -to [get_pins {u_channel*/rst_core_n u_channel*/lane_rst_n}]
# Resets are asynchronous to every clock, so there is no edge to hold against.
set_false_path -hold -from $resets

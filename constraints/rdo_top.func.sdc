# CLOCKS
create_clock -name clk_core -period 7.1428 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 8.0 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 0.25 [get_clocks lane_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk*]

# MODE
# Functional mode: every channel runs its lane logic on its own lane clock.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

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

# LANE INPUTS
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane_data${lane}[*] lane_frame${lane}"]
  set_input_delay -clock lane_clk$lane -max 4.4 $lane_inputs
  set_input_delay -clock lane_clk$lane -min 1.6 $lane_inputs
}

# COMMAND AND RESULT STREAMS
set outside [at_mean_arrival clk_core]
set stream_inputs [get_ports {cmd_valid cmd_data[*] res_ready}]
set stream_outputs [get_ports {cmd_ready res_valid res_data[*]}]
set_input_delay {*}$outside -max 3.2 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.2 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# SCAN PORTS
# Chain 4c of channel c runs through its lane flops and the rest through core
# flops, the top's own chains 16 to 19 included.
set lane_chain_inputs {}
set core_chain_inputs {}
set core_chain_outputs {}
for {set index 0} {$index < 20} {incr index} {
  if {$index < 16 && $index % 4 == 0} {
    lappend lane_chain_inputs scan_in\[$index\]
  } else {
    lappend core_chain_inputs scan_in\[$index\]
    lappend core_chain_outputs scan_out\[$index\]
  }
}
set_input_delay {*}$outside -max 3.2 [get_ports $core_chain_inputs]
set_input_delay {*}$outside -min 0.0 [get_ports $core_chain_inputs]
set_output_delay {*}$outside -max 3.2 [get_ports $core_chain_outputs]
set_output_delay {*}$outside -min 0.0 [get_ports $core_chain_outputs]

# The channel's view times its lane chain against lane_clk, which is
# asynchronous to the clk_core of the port budgets, so these inputs are
# bounded as crossings. The lane chains' outputs, like every channel chain's,
# are held low outside test mode, so no path reaches them here.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports $lane_chain_inputs]
# Crossings between asynchronous clocks have no common edge to hold against.
set_false_path -hold -from [get_ports $lane_chain_inputs]

# RESETS
set resets [get_ports {rst_core_n lane_rst*_n}]
# Resets are asynchronous to every clock. Their assertion is bounded here, and release reaches the flops through synchronizers.
set_max_delay 6.0 -ignore_clock_latency -from $resets
# Of those 6.0 ns the top's wire to a channel's reset pins gets 2.0 ns and the
# channel's own reset tree the rest, because the channel's view understates
# that tree and only flat timing of both levels sees the whole path.
set_max_delay 2.0 -ignore_clock_latency -from $resets -to [get_pins {u_channel*/rst_core_n u_channel*/lane_rst_n}]
# Resets are asynchronous to every clock, so there is no edge to hold against.
set_false_path -hold -from $resets

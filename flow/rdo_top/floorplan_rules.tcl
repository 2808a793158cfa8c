set setup_file flow/rdo_top/setup.tcl

# UTILIZATION AND OUTLINE
# Cells after scan replacement and both result banks over the band and the
# spine, at the floorplan. The band and spine are set by their routing, so the
# region starts at 51.8%, under the requirements' 55%. The band carries the
# routing cut beside the spine and the banks; the spine's foot needs at least
# 559 open vertical tracks, which 152 um would not give.
set partition_master rdo_channel
set utilization_region band_and_spine
set utilization_start 0.518
set utilization_tolerance 0.01
set utilization_max 0.55
set band_height_min 200.0
set band_height_max 206.0
set spine_width_min 165.0
set spine_width_max 180.0
set aspect_tolerance 0.01

# MACROS
set orientation_rules {
  u_channel0 R0
  u_channel3 MY
  u_channel1 MX
  u_channel2 R180
  *u_result_bank* {R0 MX}
}
set edge_tolerance 1.0
set edge_rules {
  u_channel0 {north west}
  u_channel3 {north east}
  u_channel1 south
  u_channel2 south
}
set partition_gap_max 30.0
set bank_pattern *u_result_bank*
set pin_side_rules {
  u_channel0 south
  u_channel3 south
  u_channel1 north
  u_channel2 north
  *u_result_bank* south
}
set partition_pin_reach 700.0
set keepout_min 10.0

# PINS
# Each group is placed after the one before it, and bus bits ascend.
set north_groups {
  lane_clk0 lane_data0* lane_frame0
  lane_clk2 lane_data2* lane_frame2
  cmd_valid cmd_ready cmd_data*
  res_valid res_ready res_data*
  lane_clk1 lane_data1* lane_frame1
  lane_clk3 lane_data3* lane_frame3
}
set west_groups {
  clk_core rst_core_n lane_rst0_n lane_rst1_n lane_rst2_n lane_rst3_n test_mode scan_en
  scan_in* scan_out*
}
set pin_rules [list \
  [list north west_to_east $north_groups {}] \
  [list west north_to_south $west_groups {}]]
set pin_bits_ascending 1

# SCAN
# The top's own chains are 16 to 19; the others run through the channels.
set plain_flops_allowed {}
set scan_enable_port scan_en
set scan_chains {}
for {set index 0} {$index < 20} {incr index} {
  lappend scan_chains $index [expr {$index < 16 ? "partition" : "flops"}]
}

# ROUTING LAYERS
set signal_layer_max TopMetal1
set supply_layers {TopMetal2}
set supply_layers_forbidden {}

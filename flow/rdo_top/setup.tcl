# DESIGN
set modes {func shift}
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
set partition rdo_channel

# Ports with no input or output delay in some mode: the resets, the scan
# controls under case analysis, the channels' lane chains, and the lane inputs,
# which shift bounds by set_max_delay alone.
set unclocked_inputs {rst_core_n lane_rst0_n lane_rst1_n lane_rst2_n lane_rst3_n test_mode scan_en}
set unclocked_outputs {}
foreach lane {0 1 2 3} {
  lappend unclocked_inputs lane_frame$lane scan_in\[[expr {4 * $lane}]\]
  lappend unclocked_outputs scan_out\[[expr {4 * $lane}]\]
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend unclocked_inputs lane_data$lane\[$bit\]
  }
}

# Channel pins that the resets and lane chains reach under set_max_delay
# alone. check_setup counts such a check without a clocked arrival as
# unconstrained.
set bounded_endpoints [list {u_channel?/rst_core_n} {u_channel?/lane_rst_n} {u_channel?/scan_in\[0\]}]

# The channel's abstract and timing views; PARTITION_DIR names another folder.
set partition_dir [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : "$repo_root/build/rdo_channel"}]

# SYNTHESIS
set synth_period_ns 7.1428

# FLOORPLAN
# The band, the spine and the halo are the outline figures that the channel is
# sized from too. The requirements' 55% is the top region's ceiling at the
# start; the band and spine are set by their routing, so the region starts
# below it.
source [file join [file dirname [info script]] .. common outline.tcl]
set start_utilization_max 0.55   ;# cells after scan replacement and banks over band and spine
set south_gap 20.0               ;# between the two southern channels
set bank_halo 10.0
set north_pin_pitch 0.96         ;# two Metal4 tracks
set west_pin_pitch 1.26          ;# three Metal3 tracks

# POWER GRID
set strap_width 4.0              ;# TopMetal2, kept at 5 um or less so TM2.bR never applies
set strap_pitch 40.0
set rail_strap_pitch 75.6        ;# TopMetal1 over the top's rows

# PLACEMENT
set place_density 0.60
set setup_margin 0.0

# SCAN
set top_chains 4
set first_top_chain 16           ;# scan_in[19:16] and scan_out[19:16]
set scan_column_width 40.0

# CLOCK TREE
set clock_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_root_buffer sg13g2_buf_16
set clock_sink_cluster 8         ;# Liberty fanout limit
set clock_cluster_diameter 60.0
set clock_buffer_distance 150.0
set trunk_buffer sg13g2_buf_16
set trunk_step 300.0
set branch_step 300.0
set branch_end_clearance 20.0    ;# last repeater inside the band, clear of the channel's halo
set clock_zones 5                ;# along the band, each with its own tree
set delay_buffer sg13g2_buf_4
set delay_step 0.13              ;# one delay_buffer with a short load at the slow corner
set lane_buffer sg13g2_buf_4     ;# the same cell on the lane clock and its data
set lane_step 250.0
set lane_window {1.6 4.4}        ;# input delay of the lane pins, min and max
set hold_margin 0.05
set max_wire_length 1400.0       ;# um, for nets that cross the die; under 1,344 the repeaters add delay
set channel_input_buffer sg13g2_buf_4
set channel_input_reach 300.0    ;# um from its driver, beyond which a channel input gets its own buffer
set channel_clock_report reports/4_cts_clock.rpt  ;# under the channel's views, for a view without its tree

# ROUTING
set signal_layers {Metal2 TopMetal1}
# Metal3 keeps 80% of its tracks. At 0.5 the band's centre overflowed by
# 548 at global route, and at 0.3 the routed tree still left 42 overflows on
# Metal3 and Metal5 where the spine meets the band (x 1,937 to 1,980 um).
# Metal4 keeps 90%. With the top's clock trims and channel input buffers the
# spine's foot (x 2,001 to 2,174 um, y 1,037 to 1,051 um) overflowed by one
# vertical track in five tiles at 0.15.
set layer_adjustments {Metal2 0.65 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.15}
set route_slew_margin 20         ;# percent, for the detailed router's detours
set route_cap_margin 20
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO ON THE ROUTED DATABASE
set eco_hold_margin 0.03
set cap_split_margin 5             ;# percent under the Liberty limit, at sign-off's slow loads
set cap_split_reach 40.0           ;# um; loads farther than this from an overloaded driver go behind a buffer
set cap_split_buffer sg13g2_buf_4  ;# 1.2 pF limit
set gate_lead 0.35                ;# ns after the top registers' mean at slow before a gated branch moves up

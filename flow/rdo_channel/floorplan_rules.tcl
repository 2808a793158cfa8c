set setup_file flow/rdo_channel/setup.tcl

# UTILIZATION AND OUTLINE
# Cells after scan replacement and the four SRAMs over the core, at the
# floorplan. The rows follow from the starting utilization and the die's
# aspect, which four channels give with the outline figures' band and spine.
set partition_master {}
set utilization_region core
set utilization_start 0.53
set utilization_tolerance 0.01
set utilization_max 0.54
set rows_allowed {203 204}
set aspect_tolerance 0.01

# MACROS
# Unrotated, so that the Metal5 straps cross the SRAMs' upright Metal4 supply
# pins. The NCO tables stand on the band-facing edge, mirrored, on its outer
# 850 um; the histogram and centroid SRAMs on the outer edge.
set orientation_rules {
  *u_macro {R0 MX}
  *nco_table* MX
  *histogram_ram* R0
  *centroid_ram* R0
}
set edge_reference core
set edge_tolerance 1.0
set edge_rules {
  *nco_table* south
  *histogram_ram* north
  *centroid_ram* north
}
set window_rules {
  *nco_table* west 850.0
}
set pin_side_rules {
  *nco_table* north
  *histogram_ram* south
  *centroid_ram* south
}
set keepout_min 5.0

# PINS
# Every port on the band-facing edge within 700 um of the spine end, lane
# pins nearest the spine.
set south_groups {
  {lane_clk lane_data* lane_frame lane_rst_n}
  {res_* cfg_* shot_* timebase_* channel_id* clk_core rst_core_n test_mode scan_*}
}
set pin_rules [list [list south east_to_west $south_groups {east 700.0}]]
set pin_bits_ascending 0

# SCAN
set plain_flops_allowed {}
set scan_enable_port scan_en
set scan_chains {0 flops 1 flops 2 flops 3 flops}

# ROUTING LAYERS
set signal_layer_max Metal5
set supply_layers {Metal5 TopMetal1}
set supply_layers_forbidden {TopMetal2}

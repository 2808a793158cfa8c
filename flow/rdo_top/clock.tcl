# CLOCK TREES
# clk_core enters on the west edge at band height. The builder balances the
# top's registers and banks against the channels' clk_core pins, whose own
# insertion delay it takes from the channel's timing view, so the top's sinks
# are delayed to meet the channels' registers. Each lane clock has a single
# sink here, its channel's lane_clk pin, and gets only repeaters.
set_cts_config -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance
clock_tree_synthesis -sink_clustering_enable -balance_levels

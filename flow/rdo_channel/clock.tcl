# Not yet run. The core tree will be built from the clk_core pin on the south
# edge with sink clusters of at most eight (the Liberty fanout limit), and the
# lane tree from the lane clock mux, kept small and next to the lane pins.

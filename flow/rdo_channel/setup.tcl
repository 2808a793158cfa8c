# DESIGN
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set modes {func shift}
set unclocked_inputs {lane_clk rst_core_n lane_rst_n}   ;# lane_clk is a clock in func only

# SYNTHESIS
set synth_flatten 1
set synth_abc_delay_ps 4500            ;# well below the period, since ABC sees no wires

# FLOORPLAN
set target_utilization 0.53
set growth_after_synthesis 0.22        ;# ties, clock tree, hold and timing repair
set die_width 1560.0                   ;# two 256x32 on 850 um plus 700 um of pins
set pin_stretch 700.0
set macro_pin_halo 20.0
set macro_side_halo 5.0

# SCAN
set scan_band 40.0                     ;# serpentine row height of the chains

# PLACEMENT
set place_density 0.62
set setup_margin 0.0

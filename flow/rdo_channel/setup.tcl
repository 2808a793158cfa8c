# DESIGN
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set modes {func shift}
set unclocked_inputs {rst_core_n lane_rst_n}

# SYNTHESIS
set synth_flatten 1
set synth_abc_delay_ps 4500            ;# well below the period, since ABC sees no wires

# FLOORPLAN
# The band, the spine, the halo, the die's aspect and the starting utilization
# are the top's, in the outline figures that both levels read.
source [file join [file dirname [info script]] .. common outline.tcl]
set target_utilization $channel_utilization
set growth_after_synthesis 0.22        ;# planning figure only: ties, clock tree, hold and timing repair by the end; not in the sizing
set pin_stretch 700.0
set macro_pin_halo 20.0
set macro_side_halo 5.0

# SCAN
set scan_band 40.0                     ;# serpentine row height of the chains

# PLACEMENT
set place_density 0.62
set setup_margin 0.05

# CLOCK TREE AND REPAIR
set hold_margin 0.06

# REPAIR ON GLOBAL-ROUTE WIRES
set route_slew_margin 20               ;# percent below the limit, for the detailed router's detours
set route_cap_margin 20
set max_wire_length 1400               ;# um; under 1,344 the repeaters add delay

# The ECO's own settings stand in eco.tcl, so that a change to them redoes
# only the ECO rounds.

source [file dirname [info script]]/../common/stage.tcl
source $flow_root/rdo_top/open.tcl

switch $::env(CTS_STEP) {
  tree {
    open_top_stage 3_place
    set_dont_use $dont_use_cells
    source $flow_root/rdo_top/clock.tcl

    # CONSTRAINTS WITH THE TREE
    # Read again so that the stream and scan budgets count from the mean clock
    # arrival at the top's registers.
    reload_top_modes
    estimate_parasitics -placement
    global_connect
    check_supplies
    report_stage 4_1_cts_tree
    save_stage 4_1_cts_tree
    report_clock_balance 4_1_cts_tree
  }
  repair {
    set ::clock_tree_built 1
    open_top_stage 4_1_cts_tree
    set_dont_use $dont_use_cells
    estimate_parasitics -placement

    # TIMING REPAIR
    # The channel views set no limit on their pins, so the scan and stream
    # nets that cross the die to a far channel are split by length.
    repair_design -max_wire_length $max_wire_length
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    detailed_placement
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose

    global_connect
    check_supplies
    estimate_parasitics -placement
    check_top_constraints 4_cts
    report_stage 4_cts
    report_utilization 4_cts
    save_stage 4_cts
    report_clock_balance 4_cts
    report_lane_bundles 4_cts
  }
}

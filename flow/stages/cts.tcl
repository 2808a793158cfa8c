source [file dirname [info script]]/../common/stage.tcl

switch $::env(CTS_STEP) {
  tree {
    open_stage 3_place
    set_dont_use $dont_use_cells
    estimate_parasitics -placement

    # CLOCK TREES
    source $flow_root/$block/clock.tcl
    detailed_placement
    check_placement

    global_connect
    check_supplies
    save_stage 4_1_cts
  }
  repair {
    # The tree is built, so the clocks are propagated and the port budgets
    # count from the mean clock arrival.
    set ::clock_tree_built 1
    open_stage 4_1_cts
    set_dont_use $dont_use_cells
    estimate_parasitics -placement
    report_stage 4_1_cts
    report_clock_tree 4_1_cts

    # TIMING REPAIR
    # Both modes at both corners. Hold is repaired with a margin for the
    # difference between placement estimates and extracted wires.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
    remove_buffer_chains 4
    detailed_placement
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -match_cell_footprint
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
    remove_buffer_chains 4
    repair_design -match_cell_footprint
    detailed_placement
    check_placement

    global_connect
    check_macros
    check_supplies
    estimate_parasitics -placement
    report_stage 4_cts
    report_clock_tree 4_cts
    report_utilization 4_cts
    save_stage 4_cts
  }
}

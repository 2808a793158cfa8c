source [file dirname [info script]]/../common/stage.tcl

set ::clock_tree_built 1

switch $::env(ROUTE_STEP) {
  global {
    open_stage 4_cts
    set_dont_use $dont_use_cells

    # CLOCK NET RULES
    # The tree's wider spacing is taken off. With it the router gave up one
    # clock net's rule every ten rounds and never settled.
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }

    # GLOBAL ROUTE
    # Metal2 is held to a third of its tracks, since crowding it slows the
    # detailed router most. The wide outline makes the horizontal layers the
    # busy ones: at half of Metal3 the cut at x = 1,000 to 1,400 um overflowed
    # by 1,588 (Metal5 1,177, Metal3 397), while Metal4 stayed under 30%.
    # With wires estimated from the extraction fit, placement repair left the
    # channel at 58.4% after the tree, and 0.3 on Metal3 and 0.1 on Metal5
    # overflowed by one track in 331 cells of the x = 1,300 to 1,500 um cut.
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.05
    global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_grt_congestion.rpt
    estimate_parasitics -global_routing
    report_stage 5_1_grt_before_repair

    # REPAIR ON THE ROUTED WIRES
    # The first routed channel, repaired only on placement estimates, came out
    # of extraction with 172 pins over the slow corner's 300 fF and 47 over
    # its slew limit, and most of its 208 setup misses hung on those nets.
    # Electrical repair here leaves a margin for the detailed router's detours
    # and splits wires longer than the limit; timing repair follows on the
    # same wires, and the moved cells' nets are routed again.
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin \
      -max_wire_length $max_wire_length -match_cell_footprint
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
    remove_buffer_chains 4
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -match_cell_footprint

    # Timing repair and the rerouted nets left drivers over their limits
    # again (an o21ai_1 on 170 fF with a 2.5 ns slew), so electrical repair
    # has the last word.
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin \
      -max_wire_length $max_wire_length -match_cell_footprint
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_final.rpt
    check_placement

    # ANTENNAS
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    check_antennas -report_file $report_dir/5_1_grt_antennas.rpt

    global_connect
    check_supplies
    estimate_parasitics -global_routing
    report_stage 5_1_grt
    report_clock_tree 5_1_grt
    save_stage 5_1_grt
  }
  detail {
    open_stage 5_1_grt
    set_dont_use $dont_use_cells

    # FILL
    # Plain fill only: the decap cells break Metal1 spacing beside their
    # neighbours.
    filler_placement $fill_cells
    global_connect
    check_placement

    # DETAILED ROUTE
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
    detailed_route -output_drc $report_dir/5_route_drc.rpt -save_guide_updates -verbose 1
    check_antennas -report_file $report_dir/5_route_antennas.rpt

    save_stage 5_route
  }
}

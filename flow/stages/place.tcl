source [file dirname [info script]]/../common/stage.tcl
source $flow_root/common/scan.tcl

switch $::env(PLACE_STEP) {
  global {
    open_stage 2_floorplan
    set_dont_use $dont_use_cells

    # PORT BUFFERS
    # buffer_ports leaves out inputs under case analysis in any mode, and
    # scan_en switches in shift, so it gets its buffer by hand.
    buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
    set loads [[port_net scan_en] getITerms]
    if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      insert_buffer -net [[port_net scan_en] getName] -buffer_cell sg13g2_buf_4 \
        -buffer_name scan_en_input -net_name scan_en_buffered
    }

    # GLOBAL PLACEMENT
    global_placement -timing_driven -density $place_density

    # SCAN CHAINS
    set chains [stitch_scan_chains 3 $scan_band]
    set file [open $report_dir/3_1_place_gp_scan_chains.rpt w]
    puts $file [join $chains "\n"]
    close $file
    utl::info FLW 30 [join $chains "; "]
    detailed_placement

    global_connect
    check_macros
    check_supplies
    estimate_parasitics -placement
    check_constraints 3_1_place_gp
    report_stage 3_1_place_gp
    save_stage 3_1_place_gp
  }
  detail {
    open_stage 3_1_place_gp
    set_dont_use $dont_use_cells
    estimate_parasitics -placement

    # ELECTRICAL REPAIR
    repair_design -match_cell_footprint
    detailed_placement

    # SETUP REPAIR
    # Legalizing after the first round costs the worst paths a few hundred
    # picoseconds, so a second round follows on the legal placement.
    foreach round {1 2} {
      estimate_parasitics -placement
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
      remove_buffer_chains 4
      detailed_placement
    }
    check_placement

    global_connect
    check_macros
    check_supplies
    estimate_parasitics -placement
    report_stage 3_place
    report_utilization 3_place
    save_stage 3_place
    write_def $build_dir/3_place.def
  }
}

source [file dirname [info script]]/../common/stage.tcl
source $flow_root/common/scan.tcl
source $flow_root/rdo_top/open.tcl

switch $::env(PLACE_STEP) {
  global {
    open_top_stage 2_floorplan
    set_dont_use $dont_use_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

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
    global_placement -density $place_density -timing_driven -routability_driven

    # SCAN CHAINS
    # The top's flops run on clk_core alone. They are ordered in columns, up
    # and down in turn, and cut into four chains of equal length. Each chain
    # runs east to west, so that its last flop, which drives scan_out in
    # functional mode too, is the one nearest the west pins.
    proc column_order {flops width} {
      set keyed {}
      foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {int($x / $width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
      }
      set ordered {}
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
      }
      return $ordered
    }

    set ordered [column_order [scan_flops] [expr {round($scan_column_width * $dbu)}]]
    set length [expr {([llength $ordered] + $top_chains - 1) / $top_chains}]
    set chain_report [open $report_dir/3_1_place_gp_scan_chains.rpt w]
    for {set chain 0} {$chain < $top_chains} {incr chain} {
      set index [expr {$first_top_chain + $chain}]
      set flops [lreverse [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
      set flops [keep_synchronizer_off_end $flops]
      link_chain $flops $index
      puts $chain_report "chain $index: [llength $flops] flops, first [[lindex $flops 0] getName], last [[lindex $flops end] getName]"
    }
    close $chain_report
    detailed_placement

    global_connect
    check_supplies
    estimate_parasitics -placement
    check_top_constraints 3_1_place_gp
    report_stage 3_1_place_gp
    save_stage 3_1_place_gp
  }
  detail {
    open_top_stage 3_1_place_gp
    set_dont_use $dont_use_cells
    estimate_parasitics -placement

    # ELECTRICAL REPAIR
    repair_design
    detailed_placement

    # SETUP REPAIR
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    detailed_placement
    check_placement -verbose

    global_connect
    check_supplies
    estimate_parasitics -placement
    check_top_constraints 3_place
    report_stage 3_place
    save_stage 3_place

    # CONGESTION
    # Global routing only measures the placement here; the routed guides are
    # not kept. The overflow table goes to the log, and the report file exists
    # only where there is overflow.
    global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt
  }
}

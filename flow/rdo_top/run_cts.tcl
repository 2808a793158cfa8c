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

    # CHANNEL INPUT BUFFERS
    # The channel views set no limit on their pins, and each pin gets an
    # antenna diode before routing. A signal that reaches a channel pin from
    # farther than channel_input_reach is given a buffer beside the pin, so
    # that the pin and its diode have a near driver and the long wire ends on
    # a cell that repair can size and split.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin_buffer [[ord::get_db] findMaster $channel_input_buffer]
    set pin_buffers 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $partition} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          set source [lindex [$net getBTerms] 0]
        } else {
          set source $driver
        }
        if {$source eq ""} continue
        set from [$source getBBox]
        set to [$iterm getBBox]
        set reach [expr {(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / double($dbu)}]
        if {$reach <= $channel_input_reach} continue
        set buffer [odb::dbInst_create $block $pin_buffer channel_input_buffer_$pin_buffers]
        set output [odb::dbNet_create $block channel_input_$pin_buffers]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $iterm connect $output
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        $buffer setLocation [$to xCenter] [$to yCenter]
        $buffer setPlacementStatus PLACED
        incr pin_buffers
      }
    }
    utl::info FLW 76 "$pin_buffers buffers beside channel inputs"
    detailed_placement
    estimate_parasitics -placement

    # TIMING REPAIR
    # The scan and stream nets that cross the die to a far channel are split
    # by length.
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

source [file dirname [info script]]/../common/stage.tcl
source $flow_root/rdo_top/open.tcl

set ::clock_tree_built 1
open_top_stage 4_cts
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CHANNEL ANTENNAS
# The channel's abstract has no antenna values, so a net across its edge can
# break the rule in the GDS while check_antennas passes. A diode goes beside
# every channel input and beside every gate that a channel output drives.
set diode [[ord::get_db] findMaster $antenna_cell]
set protected {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      lappend protected $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal] && [[$load getInst] getMaster] ne [$inst getMaster]} {
          lappend protected $load
        }
      }
    }
  }
}
set count 0
foreach iterm $protected {
  set box [$iterm getBBox]
  set cell [odb::dbInst_create $block $diode channel_antenna_$count]
  # The lane bundles are dont_touch against repair, not against a diode.
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$cell findITerm A] connect $net
  $net setDoNotTouch $held
  [$cell findITerm VDD] connect [$block findNet VDD]
  [$cell findITerm VSS] connect [$block findNet VSS]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  incr count
}
utl::info FLW 80 "$count antenna diodes at channel pins and the gates that they drive"
global_connect
detailed_placement
check_placement -verbose

# TEST MODE INPUT
# buffer_ports leaves test_mode alone, since it is under case analysis in
# both modes. It feeds four channels, the reset synchronizer and the 16 gates
# that hold the channels' scan outputs, so the port gets a buffer here.
set box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 -buffer_name test_mode_input \
  -net_name test_mode_buffered -location [list [expr {[$box xMax] / 1000.0 + 6}] [expr {[$box yCenter] / 1000.0}]]

# REBUFFER CHAINS
# Setup repair at the tree strung up to 30 rebuffer cells in series on one
# side path (into u_command_decoder.queue_entry, -2.17 ns). The chains are
# taken out, and repair on the routed wires buffers those nets afresh.
proc in_chain {inst} {
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    return 1
  }
  foreach load [loads_of $output] {
    if {[string match rebuffer* [[$load getInst] getName]]} {
      return 1
    }
  }
  return 0
}
proc loads_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
set chained {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]] && [in_chain $inst]} {
    lappend chained [$inst getName]
  }
}
utl::info FLW 81 "[llength $chained] rebuffer cells in chains"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
detailed_placement

# CLOCK NET RULES
# The tree's wider spacing is taken off. With it the router dropped one
# clock net's rule every 50 rounds and never settled.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
# Where the spine meets the band (x = 1,970 to 2,210 um, y = 1,044 to
# 1,087 um) the global route of top-route-2 overflowed by one track in 39
# cells, 23 of them on Metal4 and 9 on Metal2, so both give up less of their
# tracks here than in placement.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal4 0.05
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# REPAIR ON THE ROUTED WIRES
# Repair leaves a constant net alone, and test_mode is under case analysis in
# both modes. The analysis is lifted for the first repair, so that the net to
# the channels and to the scan output gates gets its repeaters, and then set
# again as the two SDC files set it.
foreach mode $modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  unset_case_analysis [get_ports test_mode]
}
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -max_wire_length $max_wire_length
foreach {mode value} {func 0 shift 1} {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  set_case_analysis $value [get_ports test_mode]
}
sta::set_cmd_scene [sta::find_scene [lindex $modes 0]_slow]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -max_wire_length $max_wire_length
detailed_placement

# The incremental route after hold repair had not ended after 15 minutes on
# a trial, where the first full route took five, so the last one is full.
global_route -congestion_report_file $report_dir/5_1_grt_congestion_final.rpt
check_placement -verbose

# ANTENNA REPAIR
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_antennas
estimate_parasitics -global_routing
report_stage 5_1_grt
tee -file $report_dir/5_1_grt_electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
save_stage 5_1_grt

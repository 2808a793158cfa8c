# ECO ON THE ROUTED TOP
# Sourced by the finish stage on the routed database, with parasitics
# extracted from its wires. Electrical, setup and hold repair run on those
# parasitics; only new and resized cells may move, and the router rebuilds the
# wires of every net whose pins changed or moved. Antennas that the detailed
# router brought back are repaired on the way.
set design [ord::get_db_block]

# Pins and places of every net's connections, to find what the ECO touched.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

remove_fillers
set before [net_signatures]
set masters_before [cell_masters]

global_route -start_incremental

# CLOCK BALANCE
# The tree stage balances the zones of top registers to the channels on
# placement parasitics. On the extracted wires of top-route-2 the top's
# registers came out 0.3 ns earlier than the middle of the channels'
# latency (mean 4.22 ns against 4.50 at slow), and clk_core's skew over
# both levels read 0.914 ns against 0.8. Each zone's tree root gets delay
# buffers ahead of it until the zone's mean arrival at slow, on the extracted
# wires, reaches the mean of the channels' pin arrival plus the middle of
# their view's latency. Every register of a zone moves by the same amount.
set zone_width [expr {[[$design getDieArea] xMax] / double([$design getDbUnitsPerMicron]) / $clock_zones}]
set balance_scene [lindex $modes 0]_slow
set zone_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq $partition} continue
  set inst [$design findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} {
    set inst [$design findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
  }
  set x [expr {[lindex [$inst getLocation] 0] / double([$design getDbUnitsPerMicron])}]
  dict lappend zone_arrivals [expr {min($clock_zones - 1, int($x / $zone_width))}] [pin_arrival $pin $balance_scene]
}
lassign [channel_tree_latency clk_core slow] inner_early inner_late
set channel_total 0.0
set channel_pins [get_pins u_channel*/clk_core]
foreach pin $channel_pins {
  set channel_total [expr {$channel_total + [pin_arrival $pin $balance_scene] + ($inner_early + $inner_late) / 2}]
}
set balance_target [expr {$channel_total / [llength $channel_pins]}]
set balance_buffers 0
dict for {zone arrivals} $zone_arrivals {
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set count [expr {max(0, int(round(($balance_target - $mean) / $delay_step)))}]
  # The zone's root net: past its last repeater and the delay buffers that
  # the tree stage put behind it, where the zone's tree begins.
  set last -1
  foreach inst [$design getInsts] {
    if {[regexp "^clock_zone${zone}_buffer_(\\d+)\$" [$inst getName] -> index] && $index > $last} {
      set last $index
    }
  }
  if {$last < 0} {
    utl::error FLW 84 "clock zone $zone has no repeaters"
  }
  set driver [$design findInst clock_zone${zone}_buffer_$last]
  while {1} {
    set net [[$driver findITerm X] getNet]
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] != 1 || ![string match clock_zone${zone}_trim_buffer* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set driver [[lindex $loads 0] getInst]
  }
  lassign [$driver getLocation] root_x root_y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [$net getName] -buffer_cell $delay_buffer -buffer_name clock_zone${zone}_balance_buffer \
      -net_name clock_zone${zone}_balance -location [list [expr {$root_x / double([$design getDbUnitsPerMicron])}] \
      [expr {$root_y / double([$design getDbUnitsPerMicron]) - 4 * ($index + 1)}]]
  }
  incr balance_buffers $count
  utl::info FLW 85 [format "clock zone %d: %d registers at %.3f ns mean, target %.3f ns, %d delay buffers" \
    $zone [llength $arrivals] $mean $balance_target $count]
}

# CAPACITANCE SPLIT
# repair_design cannot split a routed net, and the configuration write-data
# registers drive one net to all four channels' pins and input buffers (712 fF
# at sign-off's slow loads against the flop's 600 fF), while an SRAM output
# drives its first buffer over 300 um (65.4 fF against 64). Every net whose
# driver carries over its Liberty limit less cap_split_margin at the slow
# corner, with the extraction scaled as sign-off scales it, gets a buffer
# beside the driver that takes every load farther than cap_split_reach, so
# the driver keeps only a short wire.
proc liberty_cap_limits {files} {
  set limits [dict create]
  foreach path $files {
    set file [open $path]
    set cell ""
    set pin ""
    set default ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
        # The test_cell group repeats the pins without their limits.
        if {$default ne "" && ![dict exists $limits $cell/$pin]} {
          dict set limits $cell/$pin $default
        }
      } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell/$pin $value
      } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*input} $line]} {
        dict unset limits $cell/$pin
        set pin ""
      }
    }
    close $file
  }
  return $limits
}

proc net_load {net_name} {
  tee -quiet -variable report [list report_net -digits 5 $net_name]
  if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> load]} {
    utl::error FLW 81 "no capacitance for $net_name"
  }
  return $load
}

set cap_limits [liberty_cap_limits [concat [list [cell_liberty slow]] \
  [lmap macro $macros {macro_liberty $macro slow}]]]
set dbu [$design getDbUnitsPerMicron]
set split_nets 0
foreach net [$design getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
  if {![dict exists $cap_limits $key]} {
    # A bus's limit stands in its bus group.
    regsub {\[[0-9]+\]$} $key "" key
  }
  if {![dict exists $cap_limits $key]} continue
  lassign [$driver getAvgXY] ok driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $cap_split_reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set limit [dict get $cap_limits $key]
  set load [net_load [$net getName]]
  if {$load <= $limit * (1.0 - $cap_split_margin / 100.0)} continue
  set pins [lmap iterm $far {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -net [$net getName] -buffer_cell $cap_split_buffer -load_pins $pins \
    -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
    -buffer_name cap_split_buffer -net_name cap_split
  utl::info FLW 82 [format "%s drives %.1f fF (limit %.0f): %d loads beyond %.0f um behind a buffer" \
    $key [expr {$load * 1000}] [expr {$limit * 1000}] [llength $far] $cap_split_reach]
  incr split_nets
}
utl::info FLW 83 "$split_nets nets split at their drivers"

# CLOCK LEAF DRIVERS
# A leaf trim is a chain of buf_4 at the centre of its register group. In
# top-route-3 one group spread over 620 um (u_shot_scheduler2 and the result
# bank's address registers) and its clock pins saw 169 ps of slew at typical
# against 150. The last buffer of each chain takes a strength that follows
# the span of the net that it drives.
set dbu [$design getDbUnitsPerMicron]
set leaf_drivers 0
foreach inst [$design getInsts] {
  if {![string match clock_leaf*_trim_buffer_* [$inst getName]] || [[$inst getMaster] getName] ne $delay_buffer} continue
  set net [[$inst findITerm X] getNet]
  set xs {}
  set ys {}
  set chained 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal] && [string match clock_leaf*_trim_buffer_* [[$iterm getInst] getName]]} {
      set chained 1
    }
  }
  if {$chained} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > 400} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
  } elseif {$span > 150} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  } else {
    continue
  }
  incr leaf_drivers
}
utl::info FLW 86 "$leaf_drivers clock leaf drivers sized by span"

# The port budgets count from the mean clock arrival, which the delay
# buffers and the leaf drivers move, so the modes are read again before any
# repair. Without it, hold repair in top-route-3 put a 0.8 ns delay cell on
# res_ready against the old budget, and setup read -0.282 ns once the modes
# were read again.
if {$balance_buffers > 0 || $leaf_drivers > 0} {
  reload_top_modes
}

# GATED BRANCHES
# A clock gate hangs from a leaf of its zone and drives a tree of its own, so
# its registers come out later than the zone's. In top-route-6 the command
# decoder's first_word gate hung from a leaf 550 um away, and its registers,
# port registers among them, were clocked 0.59 ns after the mean of the top's
# registers at slow, against a port skew limit of 0.5 ns. A gate whose
# latest register is more than gate_lead after that mean takes its clock
# higher in its zone's tree, one buffer at a time, until the clock there comes
# earlier than at the gate by the excess. A fixed delay_step a buffer took the
# command decoder's queue gate four buffers up in revision 2.0's first release
# run, where two give the 0.40 ns needed, and its enable path then missed
# setup by 0.093 ns at sign-off.
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

set arrival_of [dict create]
set total 0.0
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq $partition} continue
  set inst [$design findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} {
    set inst [$design findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
  }
  set arrival [pin_arrival $pin $balance_scene]
  dict set arrival_of [$inst getName] $arrival
  set total [expr {$total + $arrival}]
}
set register_mean [expr {$total / [dict size $arrival_of]}]
set moved_gates 0
foreach gate [$design getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set latest 0.0
  foreach inst [clock_sinks [[$gate findITerm GCLK] getNet]] {
    if {[dict exists $arrival_of [$inst getName]]} {
      set latest [expr {max($latest, [dict get $arrival_of [$inst getName]])}]
    }
  }
  set excess [expr {$latest - $register_mean - $gate_lead}]
  if {$excess <= 0} continue
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set gate_arrival [pin_arrival [sta::find_pin "[$gate getName]/CLK"] $balance_scene]
  set levels 0
  set shift 0.0
  while {$shift < $excess} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] ||
        [[$driver findITerm A] getNet] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
    set shift [expr {$gate_arrival - [pin_arrival [sta::find_pin "[$driver getName]/A"] $balance_scene]}]
    incr levels
  }
  if {$levels == 0} continue
  $clock_pin disconnect
  $clock_pin connect $net
  incr moved_gates
  utl::info FLW 94 [format "%s: registers up to %.3f ns against a mean of %.3f ns, clock taken %d buffers higher, %.3f ns earlier" \
    [$gate getName] $latest $register_mean $levels $shift]
}
utl::info FLW 95 "$moved_gates clock gates moved up their zone's tree"
if {$moved_gates > 0} {
  reload_top_modes
}

# REPAIR
# Sizing only for setup. A first ECO let repair_design put a buf_1 on a
# 0.25 pF net, which the extracted parasitics of the other nets did not
# show until routing (-0.820 ns against -0.423 ns before the ECO).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering

# SLOW STAGES
# Sizing cannot speed up a gate that has no stronger variant. In top-route-10
# a nor3_2 drove 0.117 pF of wire in 1.0 ns at slow on the path to the
# command decoder's queue gate, whose enable then missed setup by 0.017 ns in
# flat timing on the kit's Liberty, which is slower than the copy that
# sign-off reads. On each path within slow_stage_slack of failing, a cell
# slower than slow_stage_delay into more than slow_stage_load gets a buffer
# beside it for all of its loads. In top-route-14 the same nor3_2 took
# 0.799 ns into 0.100 pF and missed by 0.076 ns in flat timing: its net has
# bus brackets in its name, which the database keeps escaped, so the lookup
# by the timer's name found no net and the step passed it by.
set slow_stage_slack 0.25        ;# ns at slow
set slow_stage_delay 0.6         ;# ns at slow
set slow_stage_load 0.08         ;# pF
set slow_stage_buffer sg13g2_buf_8
sta::set_cmd_scene [sta::find_scene $balance_scene]
set buffered_nets {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $slow_stage_slack] {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" &&
        $arrival - $previous > $slow_stage_delay} {
      set net_name [get_full_name [get_nets -of_objects $pin]]
      set net [$design findNet $net_name]
      if {$net eq "NULL"} {
        set net [$design findNet [string map {[ \\[ ] \\]} $net_name]]
      }
      set load [expr {$net ne "NULL" && $net_name ni $buffered_nets ? [net_load $net_name] : 0.0}]
      if {$load > $slow_stage_load} {
        set driver [$net getFirstOutput]
        lassign [$driver getAvgXY] ok driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
          if {$iterm ne $driver && [$iterm isInputSignal]} {
            lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          }
        }
        insert_buffer -net $net_name -buffer_cell $slow_stage_buffer -load_pins $loads \
          -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
          -buffer_name slow_stage_buffer -net_name slow_stage
        utl::info FLW 96 [format "%s: %.3f ns into %.1f fF on a path at %.3f ns, %d loads behind a buffer" \
          [get_full_name $pin] [expr {$arrival - $previous}] [expr {$load * 1000}] \
          [get_property $path_end slack] [llength $loads]]
        lappend buffered_nets $net_name
      }
    }
    set previous $arrival
  }
}
utl::info FLW 97 "[llength $buffered_nets] slow stages buffered"
if {[llength $buffered_nets]} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized
# cells move and the rest of the routing stands.
set locked {}
dict for {name master} [cell_masters] {
  set inst [$design findInst $name]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq $master &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
set unwired {}
foreach net [$design getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    lappend unwired $net
  }
}

# ANTENNAS
# Repaired on the new guides, before the wires are taken up, so that the
# diodes' nets are rerouted too. Diodes only, since a jumper on a routed net
# leaves wiring that the detailed router refuses (DRT-0310).
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30 -diode_only

# REROUTE
# Wires of every net whose pins changed or moved are taken up, and the
# router rebuilds them on the new guides.
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$design findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 70 "$rerouted nets rerouted by the ECO"

# The antenna check builds wires from the global routes of the nets that
# the incremental route left without one, and leaves them behind with a
# wire type that the detailed router refuses (DRT-0310). They go again.
set temporary 0
foreach net $unwired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr temporary
  }
}
utl::info FLW 71 "$temporary temporary wires taken up"

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1

# ANTENNAS AFTER THE ECO ROUTE
set rounds 0
while {[check_antennas] && $rounds < 2} {
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin 30 -diode_only
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $report_dir/6_eco_antennas.rpt

# ANTENNA SINKS
# Two 1 mm nets in the band of top-route-6 kept their Metal3 violations
# through both rounds of diodes, each at the input of a buf_1. A buffer whose
# input still breaks the rule takes the smallest buffer whose gate area
# brings the ratio under the limit with a tenth to spare, and the nets on it
# are routed again.
set gate_area [dict create]
set file [open $cell_lef]
set master ""
set pin_name ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^MACRO (\S+)} $line -> name]} {
    set master $name
    set pin_name ""
  } elseif {[regexp {^\s+PIN (\S+)} $line -> name]} {
    set pin_name $name
  } elseif {$pin_name eq "A" && [regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area] && ![dict exists $gate_area $master]} {
    dict set gate_area $master $area
  }
}
close $file
set worst_ratio [dict create]
set file [open $report_dir/6_eco_antennas.rpt]
set pin_inst ""
set ratio 0.0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+Pin:\s+(\S+)/A \((sg13g2_buf_\d+)\)} $line -> name]} {
    set pin_inst $name
  } elseif {[regexp {^\s+Pin:} $line]} {
    set pin_inst ""
  } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
    set ratio $value
  } elseif {$pin_inst ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\) \(VIOLATED\)} $line -> limit]} {
    set need [expr {$ratio / ($limit / 1.1)}]
    if {![dict exists $worst_ratio $pin_inst] || [dict get $worst_ratio $pin_inst] < $need} {
      dict set worst_ratio $pin_inst $need
    }
  }
}
close $file
set swapped {}
dict for {name need} $worst_ratio {
  set inst [$design findInst $name]
  if {$inst eq "NULL"} {
    set inst [$design findInst [string map {[ \\[ ] \\]} $name]]
  }
  set old [[$inst getMaster] getName]
  set wanted [expr {[dict get $gate_area $old] * $need}]
  foreach strength {2 4 8 16} {
    set candidate sg13g2_buf_$strength
    if {[dict get $gate_area $candidate] >= $wanted} {
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      lappend swapped $inst
      utl::info FLW 96 [format "%s: %s to %s for an antenna ratio %.2f times its limit" $name $old $candidate $need]
      break
    }
  }
}
if {[llength $swapped]} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$design getInsts] {
    if {[lsearch -exact $swapped $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
  check_antennas -report_file $report_dir/6_eco_antennas.rpt
}
if {[check_antennas]} {
  utl::error FLW 97 "antenna violations remain after the ECO, see $report_dir/6_eco_antennas.rpt"
}

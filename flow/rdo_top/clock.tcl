set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set center_x [expr {$die_width / 2}]

proc point_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Takes every plain buffer out of the tree below a net, so that the net
# drives the buffers' loads again.
proc unbuffer {net} {
  set found 1
  while {$found} {
    set found 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      foreach load [loads_of $output] {
        $load disconnect
        $load connect $net
      }
      foreach bterm [$output getBTerms] {
        utl::error FLW 70 "[$net getName] reaches port [$bterm getName] through [$inst getName]"
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set found 1
    }
  }
}

# Stations along a path of corner points, at most step apart, from the first
# point to the last.
proc stations_along {corners step} {
  set stations [list [lindex $corners 0]]
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    if {$length < 1.0} continue
    for {set index 1} {$index <= $count} {incr index} {
      set fraction [expr {double($index) / $count}]
      lappend stations [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
  }
  return $stations
}

# One buffer at each station in series behind a net; returns the last output
# net, which has no loads yet.
proc buffer_chain {net stations master name {offset {0 0}}} {
  set cell [[ord::get_db] findMaster $master]
  set index 0
  foreach station $stations {
    lassign $station x y
    lassign $offset dx dy
    set buffer [odb::dbInst_create $::block $cell ${name}_buffer_$index]
    set output [odb::dbNet_create $::block ${name}_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    [$buffer findITerm VDD] connect [$::block findNet VDD]
    [$buffer findITerm VSS] connect [$::block findNet VSS]
    $buffer setLocation [expr {round(($x + $dx) * $::dbu)}] [expr {round(($y + $dy) * $::dbu)}]
    $buffer setPlacementStatus PLACED
    set net $output
    incr index
  }
  return $net
}

proc move_loads {loads net} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# CORE CLOCK TRUNK
# clk_core runs from its west pin along the band to the centre of the die.
set clock_net [[$block findBTerm clk_core] getNet]
unbuffer $clock_net
set channel_pins {}
set top_sinks {}
foreach iterm [loads_of $clock_net] {
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $partition]} {
    lappend channel_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
lassign [point_of [$block findBTerm clk_core]] pin_x trunk_y
set trunk [stations_along [list [list [expr {$pin_x + 8}] $trunk_y] [list $center_x $trunk_y]] $trunk_step]
set centre_net [buffer_chain $clock_net $trunk $trunk_buffer clock_trunk]

# CHANNEL BRANCHES
# Each branch turns off the trunk at the centre, runs along the band under its
# channel's clk_core pin and ends just inside the band.
set groups [dict create]
foreach iterm $channel_pins {
  lassign [point_of $iterm] pin_x pin_y
  set inside [expr {$pin_y > $trunk_y ? $pin_y - $branch_end_clearance : $pin_y + $branch_end_clearance}]
  set corners [list [list $center_x $trunk_y] [list $pin_x $trunk_y] [list $pin_x $inside]]
  set branch [stations_along $corners $branch_step]
  set name clock_branch_[[$iterm getInst] getName]
  set end [buffer_chain $centre_net $branch $trunk_buffer $name]
  move_loads [list $iterm] $end

  # A channel is trimmed ahead of its last repeater, which drives the pin.
  set last_input [[[$end getFirstOutput] getInst] findITerm A]
  dict set groups $name [list [$last_input getNet] [list [get_pins [[$iterm getInst] getName]/clk_core]]]
}

# TOP REGISTERS
# The band is too long and thin for one balanced tree, so its sinks are cut
# into zones along it. Every zone root is fed from the centre through the same
# number of repeaters, and each zone gets its own tree.
set zone_width [expr {$die_width / $clock_zones}]
set zone_sinks [dict create]
foreach iterm $top_sinks {
  lassign [point_of $iterm] x y
  dict lappend zone_sinks [expr {min($clock_zones - 1, int($x / $zone_width))}] $iterm
}
set farthest [expr {($clock_zones - 1) / 2.0 * $zone_width}]
set stages [expr {int(ceil($farthest / $trunk_step))}]
set tree_nets {}
dict for {zone sinks} $zone_sinks {
  set zone_x [expr {($zone + 0.5) * $zone_width}]
  set stations {}
  for {set index 1} {$index <= $stages} {incr index} {
    set x [expr {$center_x + ($zone_x - $center_x) * $index / $stages}]
    lappend stations [list $x [expr {$trunk_y - 8 - ($zone_x == $center_x ? 4 * $index : 0)}]]
  }
  set root_net [buffer_chain $centre_net $stations $trunk_buffer clock_zone${zone}]
  move_loads $sinks $root_net
  lappend tree_nets [$root_net getName]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  dict set groups clock_zone$zone [list $root_net {}]
}
detailed_placement

set_cts_config -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable
utl::info FLW 72 "top trees built on [llength $tree_nets] nets in [dict size $zone_sinks] zones"

# CLOCK FANOUT
# Liberty's fanout limit of 8 binds the clock too. The builder leaves the root
# of a large gated tree with up to 16 leaf buffers, and the centre net feeds
# nine branches, so such loads are split by position into groups of at most
# 8, each behind one more buffer.
proc tree_nets {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set nets [list $net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      lappend nets {*}[tree_nets [[$inst findITerm GCLK] getNet]]
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend nets {*}[tree_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

set split_count 0
foreach net [tree_nets $clock_net] {
  set loads [loads_of $net]
  if {[llength $loads] <= $clock_sink_cluster} continue
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [point_of $a] 0] < [lindex [point_of $b] 0] ? -1 : 1}
  }}} $loads]
  set parts [expr {int(ceil(double([llength $loads]) / $clock_sink_cluster))}]
  set size [expr {int(ceil(double([llength $loads]) / $parts))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [point_of $iterm] load_x load_y
      set x [expr {$x + $load_x / [llength $group]}]
      set y [expr {$y + $load_y / [llength $group]}]
    }
    set end [buffer_chain $net [list [list $x $y]] $clock_root_buffer clock_split$split_count]
    move_loads $group $end
    incr split_count
  }
}
utl::info FLW 75 "$split_count buffers split clock nets over $clock_sink_cluster loads"

# DELAY TRIM
# Each zone and each channel branch gets buffers at its end until all of them
# reach the latest of them at the slow corner. A zone is judged by the mean
# arrival at its registers, a channel by its pin plus the middle of the
# latency that its timing view gives behind the pin.
foreach mode $modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  set_propagated_clock [all_clocks]
}
sta::set_cmd_scene [sta::find_scene [lindex $modes 0]_slow]
estimate_parasitics -placement
lassign [channel_tree_latency clk_core slow] inner_early inner_late
set channel_latency [expr {($inner_early + $inner_late) / 2}]
set scene [lindex $modes 0]_slow
foreach pin [all_registers -clock_pins] {
  if {![string match sg13g2_sdf* [[[$pin instance] cell] name]]} continue
  set net [[$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]] findITerm CLK]
  lassign [point_of $net] x y
  set zone [expr {min($clock_zones - 1, int($x / $zone_width))}]
  lassign [dict get $groups clock_zone$zone] root_net pins
  dict set groups clock_zone$zone [list $root_net [lappend pins $pin]]
}

proc group_arrival {name pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $scene]}]
  }
  set mean [expr {$total / [llength $pins]}]
  return [expr {[string match clock_branch* $name] ? $mean + $::channel_latency : $mean}]
}

set delay_report [open $report_dir/4_1_cts_tree_delay_trim.rpt w]
set arrivals [dict create]
dict for {name group} $groups {
  if {[llength [lindex $group 1]]} {
    dict set arrivals $name [group_arrival $name [lindex $group 1] $scene]
  }
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
puts $delay_report [format "channel latency behind the pin %.3f ns, target %.3f ns" $channel_latency $target]

proc trim_groups {pass pattern} {
  global groups arrivals target delay_step block delay_buffer scene delay_report
  dict for {name group} $groups {
    lassign $group net pins
    if {![llength $pins] || ![string match $pattern $name]} continue
    set count [expr {max(0, int(round(($target - [dict get $arrivals $name]) / $delay_step)))}]
    set driver [[[$block findNet [$net getName]] getFirstOutput] getInst]
    lassign [point_of $driver] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net [$net getName] -buffer_cell $delay_buffer -buffer_name ${name}_trim_buffer \
        -net_name ${name}_trim -location [list $x [expr {$y - 4 * ($index + 1)}]]
    }
    estimate_parasitics -placement
    set before [dict get $arrivals $name]
    dict set arrivals $name [group_arrival $name $pins $scene]
    puts $delay_report [format "pass %d %-28s %3d buffers  %.3f -> %.3f ns" $pass $name $count $before [dict get $arrivals $name]]
  }
}

trim_groups 1 *
trim_groups 2 *

# LEAF TRIM
# Inside a zone the registers behind clock gates come about 0.4 ns after the
# ungated ones. Every group of registers that arrives early gets buffers ahead
# of it, up to the arrival that all but the latest 2% of the groups reach.
# Ungated registers are trimmed on their leaf net. Registers behind a clock
# gate are trimmed ahead of the gate, so that the gate keeps its place in
# front of them and its enable keeps its time. The channel branches then
# follow that arrival.
proc gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
  set master [[$inst getMaster] getName]
  if {$master eq $partition || [string match sg13g2_*lgcp* $master]} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set gate [gate_above [$iterm getNet]]
  set key [expr {$gate eq "" ? [list net [[$iterm getNet] getName]] : [list gate [$gate getName]]}]
  dict lappend leaves $key [list $iterm [pin_arrival $pin $scene]]
}
set leaf_arrivals {}
dict for {key sinks} $leaves {
  lappend leaf_arrivals [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
}
set leaf_arrivals [lsort -real $leaf_arrivals]
set target [lindex $leaf_arrivals [expr {int(0.98 * ([llength $leaf_arrivals] - 1))}]]
set leaf_count 0
set leaf_buffers 0
dict for {key sinks} $leaves {
  set late [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
  set count [expr {int(round(($target - $late) / $delay_step))}]
  if {$count <= 0} continue
  lassign $key kind name
  if {$kind eq "gate"} {
    set loads [list [[$block findInst $name] findITerm CLK]]
  } else {
    set loads [lmap sink $sinks {lindex $sink 0}]
  }
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [point_of $load] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  set end [buffer_chain [[lindex $loads 0] getNet] [lrepeat $count [list $x $y]] $delay_buffer clock_leaf${leaf_count}_trim]
  move_loads $loads $end
  incr leaf_count
  incr leaf_buffers $count
}
estimate_parasitics -placement
puts $delay_report [format "leaf trim: %d of %d register groups, %d buffers, target %.3f ns" \
  $leaf_count [dict size $leaves] $leaf_buffers $target]
trim_groups 3 clock_branch*
close $delay_report
detailed_placement

# LANE BUNDLES
# Each lane clock and its 13 data bits get the same repeaters at the same
# stations, from the north pins down the spine and along the band to the
# channel's lane pins, so that the bits keep their window against the clock.
foreach lane {0 1 2 3} {
  set bundle [list lane_clk$lane]
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend bundle lane_data$lane\[$bit\]
  }
  lappend bundle lane_frame$lane
  set ends {}
  foreach port $bundle {
    set net [[$block findBTerm $port] getNet]
    unbuffer $net
    set loads [loads_of $net]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [[ord::get_db] findMaster $partition]} {
      utl::error FLW 73 "$port does not go straight to one channel pin"
    }
    lappend ends [lindex $loads 0]
  }
  lassign [point_of [$block findBTerm lane_clk$lane]] pin_x pin_y
  lassign [point_of [lindex $ends 0]] end_x end_y
  set turn_y [expr {$end_y > $die_height / 2 ? $end_y - $branch_end_clearance : $end_y + $branch_end_clearance}]
  set corners [list [list $pin_x [expr {$pin_y - 6}]] [list $pin_x $turn_y] [list $end_x $turn_y]]
  set stations [stations_along $corners $lane_step]
  set index 0
  foreach port $bundle end $ends {
    set net [[$block findBTerm $port] getNet]
    set offset [list [expr {4.32 * ($index % 7)}] [expr {-3.78 * ($index / 7)}]]
    set last [buffer_chain $net $stations $lane_buffer lane${lane}_repeater_$index $offset]
    move_loads [list $end] $last
    $net setDoNotTouch 1
    for {set station 0} {$station < [llength $stations]} {incr station} {
      [$block findInst lane${lane}_repeater_${index}_buffer_$station] setDoNotTouch 1
      [$block findNet lane${lane}_repeater_${index}_$station] setDoNotTouch 1
    }
    incr index
  }
  utl::info FLW 74 "lane $lane: [llength $bundle] nets, [llength $stations] stations"
}
detailed_placement

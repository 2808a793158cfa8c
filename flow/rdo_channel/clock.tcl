set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

# LANE CLOCK MUX
# The mux sits on clk_core too, which pulls it towards the middle of the
# edge. It goes beside the lane_clk pin with its input buffer, so that the
# lane tree starts at the lane pins.
set lane_pin [$design findBTerm lane_clk]
set lane_buffer [[lindex [[$lane_pin getNet] getITerms] 0] getInst]
set lane_mux NULL
foreach iterm [[[$lane_buffer findITerm X] getNet] getITerms] {
  if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
    set lane_mux [$iterm getInst]
  }
}
if {$lane_mux eq "NULL"} {
  utl::error FLW 41 "no clock mux behind the lane_clk pin"
}
set pin_x [[$lane_pin getBBox] xMin]
set core_bottom [[$design getCoreArea] yMin]
$lane_buffer setLocation [expr {$pin_x - 20 * $dbu}] $core_bottom
$lane_mux setLocation [expr {$pin_x - 20 * $dbu}] [expr {$core_bottom + 3780}]
detailed_placement

# HELD CLOCK PINS
# The SRAM clock pins and the mux's test input come off clk_core while the
# tree is built. The builder would put the SRAMs on a macro tree of their
# own, clocked well before the registers that drive and take their data, and
# it would balance the mux input as a register.
set core_net [[$design findBTerm clk_core] getNet]
set held {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || $inst eq $lane_mux} {
    lappend held $iterm
  }
}
foreach iterm $held {
  $iterm disconnect
}

# TREES
# Built in the functional mode at the slow corner, since the lane clock
# exists only there.
set_mode func
sta::set_cmd_scene [sta::find_scene func_slow]

# The Liberty fanout limit of 8 holds on clock nets too. Leaf clusters of 7
# leave each leaf room for one of the held pins, and the root gets a buffer
# every 100 um. Dummy loads stay out, since the builder finds no layout for
# its inverter in a session with two corners.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 7 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets \
  -dont_use_dummy_load

# TREE DEPTH
# Buffers between a net and the clk_core pin, or -1 behind a clock gate.
proc core_depth {net} {
  set depth 0
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core" ? $depth : -1}]
}

# Cells from a net down to its deepest clock pin.
proc stages_below {net} {
  set deepest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set below [expr {1 + [stages_below [[$inst findITerm X] getNet]]}]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set below [expr {1 + [stages_below [[$inst findITerm GCLK] getNet]]}]
    } else {
      set below 0
    }
    set deepest [expr {max($deepest, $below)}]
  }
  return $deepest
}

set tree_nets {}
set leaf_depth 0
foreach inst [$design getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set depth [core_depth $net]
  if {$depth <= 0} {
    continue
  }
  set register_leaf 0
  foreach load [$net getITerms] {
    if {[string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
      set register_leaf 1
    }
  }
  lappend tree_nets [list $net $depth $register_leaf]
  if {$register_leaf} {
    set leaf_depth [expr {max($leaf_depth, $depth)}]
  }
}
if {!$leaf_depth} {
  utl::error FLW 42 "no buffers on the clk_core tree"
}

# CLOCK PINS BACK ON THE TREE
# An SRAM goes on the nearest leaf, like the registers beside it. The mux
# input goes on the tree level from which the mux and the lane tree below it
# end level with the core leaves, so that the lane and core flops are clocked
# together in shift and the capture paths between them need little hold
# repair.
proc nearest_net {iterm candidates} {
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach net $candidates {
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        lassign [[$load getInst] getLocation] driver_x driver_y
      }
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set lane_stages [stages_below [[$lane_mux findITerm X] getNet]]
set mux_depth [expr {max(1, $leaf_depth - 1 - $lane_stages)}]
utl::info FLW 45 "core leaves at depth $leaf_depth, lane tree $lane_stages stages, mux input at depth $mux_depth"
foreach iterm $held {
  set for_mux [expr {[$iterm getInst] eq $lane_mux}]
  set candidates {}
  foreach item $tree_nets {
    lassign $item net depth register_leaf
    if {($for_mux && $depth == $mux_depth) || (!$for_mux && $register_leaf)} {
      lappend candidates $net
    }
  }
  lassign [nearest_net $iterm $candidates] net distance
  if {$net eq "NULL"} {
    utl::error FLW 43 "no net of the clk_core tree with room for [[$iterm getInst] getName]"
  }
  $iterm connect $net
  utl::info FLW 44 [format "%s/%s on %s, driver %.0f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [expr {$distance / double($dbu)}]]
}

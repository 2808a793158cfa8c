set failures 0

proc result {rule passed figure} {
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $rule $figure]
  if {!$passed} {
    incr ::failures
  }
}

proc give_up {rule message} {
  result $rule 0 $message
  puts "floorplan check: $::failures failed"
  exit 1
}

# INPUTS
set repo_root [file normalize [file dirname [info script]]/..]
foreach variable {FLOORPLAN_DB FLOORPLAN_RULES} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    give_up inputs "$variable is not set or not readable"
  }
}
if {[catch {source $::env(FLOORPLAN_RULES)} message]} {
  give_up inputs "rules: $message"
}
if {[catch {read_db $::env(FLOORPLAN_DB)} message]} {
  give_up inputs "database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up inputs "no block in $::env(FLOORPLAN_DB)"
}
set dbu [$block getDbUnitsPerMicron]
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : ""}]
if {$stage ni {start placed}} {
  give_up inputs "FLOORPLAN_STAGE must be start (the floorplan's database) or placed, not '$stage'"
}
puts "floorplan check of [$block getName] in $::env(FLOORPLAN_DB), $stage rules"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top

# OUTLINE FIGURES
set figures [interp create]
if {[catch {$figures eval [list source $repo_root/flow/common/outline.tcl]} message]} {
  give_up inputs "outline figures: $message"
}
foreach name {die_ratio partition_halo band_height spine_width} {
  set outline($name) [$figures eval [list set $name]]
}
interp delete $figures

set macros {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] eq $partition_master} {
      lappend partitions $inst
    }
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# Side of the instance that its signal pins are nearest to, by majority.
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] left bottom right top
  set votes [dict create north 0 south 0 east 0 west 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set distances [list north [expr {$top - $y}] south [expr {$y - $bottom}] \
      east [expr {$right - $x}] west [expr {$x - $left}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr votes $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
}

proc matching {objects pattern} {
  set found {}
  foreach object $objects {
    if {[string match $pattern [$object getName]]} {
      lappend found $object
    }
  }
  return $found
}

# BAND AND SPINE
# Between the partitions' halos: the band across the die and the spine
# between the northern pair, above the band.
if {$utilization_region eq "band_and_spine"} {
  set north {}
  set south {}
  foreach inst $partitions {
    lassign [box_um [$inst getBBox]] left bottom right top
    if {$bottom + $top > $die_bottom + $die_top} {
      lappend north [list $left $bottom $right $top]
    } else {
      lappend south [list $left $bottom $right $top]
    }
  }
  if {[llength $north] != 2 || [llength $south] != 2} {
    give_up utilization "expected two partitions in each row, found [llength $north] and [llength $south]"
  }
  set band_bottom [expr {[tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]] + $outline(partition_halo)}]
  set band_top [expr {[tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]] - $outline(partition_halo)}]
  set north [lsort -real -index 0 $north]
  set spine_left [expr {[lindex $north 0 2] + $outline(partition_halo)}]
  set spine_right [expr {[lindex $north 1 0] - $outline(partition_halo)}]
  set band [expr {($die_right - $die_left) * ($band_top - $band_bottom)}]
  set spine [expr {($spine_right - $spine_left) * ($die_top - $band_top)}]
  set region_area [expr {$band + $spine}]
}

# UTILIZATION AND OUTLINE
# Measured on the floorplan's database: the cells after scan replacement and
# the SRAMs or banks, before placement adds any buffer. The tie cells that the
# flow's tie repair places at every constant input are counted apart.
if {$stage eq "start"} {
  set cell_area 0.0
  set tie_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match sg13g2_tie* [$master getName]]} {
      set tie_area [expr {$tie_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set macro_area 0.0
  foreach inst $macros {
    if {$inst in $partitions} continue
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  switch $utilization_region {
    core {
      lassign [box_um [$block getCoreArea]] left bottom right top
      set region_area [expr {($right - $left) * ($top - $bottom)}]

      # The channel's rows, and the aspect of the die that four channels
      # give with the outline figures' band, spine and halos.
      set row_heights {}
      set row_bottoms {}
      foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] x0 y0 x1 y1
        lappend row_bottoms [format %.3f $y0]
        lappend row_heights [format %.3f [expr {$y1 - $y0}]]
      }
      set row_height [lindex [lsort -unique $row_heights] 0]
      set rows [expr {$row_height > 0 ? round(($top - $bottom) / $row_height) : 0}]
      set row_count [llength [lsort -unique $row_bottoms]]
      result rows [expr {$rows in $rows_allowed && $row_count == $rows}] \
        [format "%d rows of %.2f um over the core, %d row positions, expected one of {%s}" \
          $rows $row_height $row_count [join $rows_allowed {, }]]
      set top_width [expr {2 * ($die_right - $die_left + $outline(partition_halo)) + $outline(spine_width)}]
      set top_height [expr {2 * ($die_top - $die_bottom + $outline(partition_halo)) + $outline(band_height)}]
      set aspect [expr {$top_width / $top_height}]
      result aspect [expr {abs($aspect - $outline(die_ratio)) <= $aspect_tolerance}] \
        [format "top die %.2f x %.2f um from this outline, aspect %.3f, expected %.2f +- %.2f" \
          $top_width $top_height $aspect $outline(die_ratio) $aspect_tolerance]
    }
    band_and_spine {
      set band_height [expr {$band_top - $band_bottom}]
      set spine_width [expr {$spine_right - $spine_left}]
      result band_and_spine [expr {$band_height >= $band_height_min && $band_height <= $band_height_max &&
          $spine_width >= $spine_width_min && $spine_width <= $spine_width_max}] \
        [format "band %.2f um (%.0f to %.0f), spine %.2f um (%.0f to %.0f)" \
          $band_height $band_height_min $band_height_max $spine_width $spine_width_min $spine_width_max]
      set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
      result aspect [expr {abs($aspect - $outline(die_ratio)) <= $aspect_tolerance}] \
        [format "die %.2f x %.2f um, aspect %.3f, expected %.2f +- %.2f" \
          [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect $outline(die_ratio) $aspect_tolerance]
    }
    default {
      give_up utilization "unknown region $utilization_region"
    }
  }
  set utilization [expr {($cell_area + $macro_area) / $region_area}]
  result utilization [expr {abs($utilization - $utilization_start) <= $utilization_tolerance &&
      $utilization <= $utilization_max}] \
    [format "%.1f%% at the floorplan (%.0f um2 cells, %.0f um2 macros, %.0f um2 region; ties %.0f um2 more), start %.1f%% +- %.1f points, at most %.0f%%" \
      [expr {100 * $utilization}] $cell_area $macro_area $region_area $tie_area \
      [expr {100 * $utilization_start}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization_max}]]
  puts "floorplan check: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# MACRO LEGALITY
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] left bottom right top
  lassign [$inst getOrigin] x y
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] not placed"
  }
  if {$left < $die_left || $bottom < $die_bottom || $right > $die_right || $top > $die_top} {
    lappend faults "[$inst getName] outside the die"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} break
    lassign [box_um [$other getBBox]] other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macro_legal [expr {[llength $macros] && ![llength $faults]}] \
  "[llength $macros] macros placed inside the die, on grid, apart[expr {[llength $faults] ? ", [join $faults {; }]" : ""}]"

# MACRO ORIENTATION
foreach {pattern allowed} $orientation_rules {
  set found [matching $macros $pattern]
  set wrong {}
  foreach inst $found {
    if {[$inst getOrient] ni $allowed} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result orientation [expr {[llength $found] && ![llength $wrong]}] \
    "$pattern: [llength $found] macros in {$allowed}[expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"
}

# MACRO EDGES
# Each macro stands against the named edges, within the tolerance.
foreach {pattern edges} $edge_rules {
  set found [matching $macros $pattern]
  set wrong {}
  foreach inst $found {
    lassign [box_um [$inst getBBox]] left bottom right top
    if {[info exists edge_reference] && $edge_reference eq "core"} {
      lassign [box_um [$block getCoreArea]] outer_left outer_bottom outer_right outer_top
    } else {
      lassign [list $die_left $die_bottom $die_right $die_top] outer_left outer_bottom outer_right outer_top
    }
    set gaps [dict create north [expr {$outer_top - $top}] south [expr {$bottom - $outer_bottom}] \
      east [expr {$outer_right - $right}] west [expr {$left - $outer_left}]]
    set touching [lmap edge $edges {expr {[dict get $gaps $edge] <= $edge_tolerance}}]
    if {0 in $touching} {
      lappend wrong [format "%s %s" [$inst getName] [join [lmap edge $edges {format "%s %.1f" $edge [dict get $gaps $edge]}] ", "]]
    }
  }
  result macro_edge [expr {[llength $found] && ![llength $wrong]}] \
    "$pattern against {$edges}: [llength $found] macros[expr {[llength $wrong] ? ", off: [join $wrong {; }]" : ""}]"
}

# Each macro's far side lies within the reach of the named end of the core.
if {[info exists window_rules]} {
  lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
  foreach {pattern end reach} $window_rules {
    set found [matching $macros $pattern]
    set worst 0.0
    foreach inst $found {
      lassign [box_um [$inst getBBox]] left bottom right top
      set distance [switch $end {
        west { expr {$right - $core_left} }
        east { expr {$core_right - $left} }
        south { expr {$top - $core_bottom} }
        north { expr {$core_top - $bottom} }
      }]
      set worst [expr {max($worst, $distance)}]
    }
    result macro_window [expr {[llength $found] && $worst <= $reach}] \
      [format "%s: %d macros within %.1f um of the %s end, limit %.0f" $pattern [llength $found] $worst $end $reach]
  }
}

if {[info exists partition_gap_max]} {
  set boxes [lsort -real -index 0 [lmap inst $partitions {
    lassign [box_um [$inst getBBox]] left bottom right top
    if {$bottom + $top > $die_bottom + $die_top} continue
    list $left $right
  }]]
  set gap [expr {[llength $boxes] == 2 ? [lindex $boxes 1 0] - [lindex $boxes 0 1] : -1}]
  result partition_gap [expr {$gap >= 0 && $gap <= $partition_gap_max}] \
    [format "southern partitions %.2f um apart, at most %.0f" $gap $partition_gap_max]
}

if {[info exists bank_pattern]} {
  set wrong {}
  set found [matching $macros $bank_pattern]
  set arm [expr {($die_right - $die_left - ($spine_right - $spine_left)) / 2}]
  foreach inst $found {
    lassign [box_um [$inst getBBox]] left bottom right top
    set from_spine [expr {($left + $right) / 2 < $spine_left ? $spine_left - ($left + $right) / 2 \
      : ($left + $right) / 2 - $spine_right}]
    if {$bottom < $band_bottom || $top > $band_top || $from_spine < $arm / 2} {
      lappend wrong [$inst getName]
    }
  }
  result bank_place [expr {[llength $found] && ![llength $wrong]}] \
    "$bank_pattern: [llength $found] macros in the band's outer arm halves[expr {[llength $wrong] ? ", outside: [join $wrong {, }]" : ""}]"
}

# PIN DIRECTIONS
foreach {pattern side} $pin_side_rules {
  set found [matching $macros $pattern]
  set wrong {}
  foreach inst $found {
    set actual [pin_side $inst]
    if {$actual ne $side} {
      lappend wrong "[$inst getName] $actual"
    }
  }
  result macro_pins [expr {[llength $found] && ![llength $wrong]}] \
    "$pattern: pins face $side on [llength $found] macros[expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"
}

# A partition's pins lie within the reach of its edge nearest the die's centre line.
if {[info exists partition_pin_reach]} {
  set centre [expr {($die_left + $die_right) / 2}]
  set worst 0.0
  foreach inst $partitions {
    lassign [box_um [$inst getBBox]] left bottom right top
    set inner [expr {abs($left - $centre) < abs($right - $centre) ? $left : $right}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
      set worst [expr {max($worst, abs(($x0 + $x1) / 2 - $inner))}]
    }
  }
  result partition_pins [expr {[llength $partitions] && $worst <= $partition_pin_reach}] \
    [format "partition pins at most %.1f um from the spine side, limit %.0f" $worst $partition_pin_reach]
}

# KEEP-OUTS
# No row and no cell comes closer to a macro than the keep-out.
set intruders {}
set rows_inside 0
set margin [expr {$keepout_min - 0.01}]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] left bottom right top
  set zone [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {$x0 < [lindex $zone 2] && $x1 > [lindex $zone 0] && $y0 < [lindex $zone 3] && $y1 > [lindex $zone 1]} {
      incr rows_inside
    }
  }
  foreach cell $cells {
    if {![$cell isPlaced]} continue
    lassign [box_um [$cell getBBox]] x0 y0 x1 y1
    if {$x0 < [lindex $zone 2] && $x1 > [lindex $zone 0] && $y0 < [lindex $zone 3] && $y1 > [lindex $zone 1]} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
result keepout [expr {[llength $macros] && !$rows_inside && ![llength $intruders]}] \
  [format "%.1f um around %d macros: %d rows and %d cells inside%s" $keepout_min [llength $macros] \
    $rows_inside [llength $intruders] [expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]]

# PORT SIDES AND ORDER
proc pin_position {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  return {}
}

proc on_edge {position edge} {
  lassign $position x y
  switch $edge {
    north { return [expr {abs($::die_top - $y) <= 1.0}] }
    south { return [expr {abs($y - $::die_bottom) <= 1.0}] }
    east { return [expr {abs($::die_right - $x) <= 1.0}] }
    west { return [expr {abs($x - $::die_left) <= 1.0}] }
  }
}

# Position along the edge, growing in the rule's direction.
proc along {position direction} {
  lassign $position x y
  switch $direction {
    west_to_east { return $x }
    east_to_west { return [expr {-$x}] }
    south_to_north { return $y }
    north_to_south { return [expr {-$y}] }
  }
}

set covered {}
foreach rule $pin_rules {
  lassign $rule edge direction groups window
  set problems {}
  set count 0
  set previous_end -1e9
  foreach group $groups {
    set members {}
    foreach pattern $group {
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $members} {
          lappend members [$bterm getName]
        }
      }
    }
    if {![llength $members]} {
      lappend problems "no port matches {$group}"
      continue
    }
    set places {}
    foreach name $members {
      lappend covered $name
      incr count
      set position [pin_position [$block findBTerm $name]]
      if {![llength $position] || ![on_edge $position $edge]} {
        lappend problems "$name not on the $edge edge"
        continue
      }
      if {[llength $window]} {
        lassign $window end reach
        lassign $position x y
        set distance [switch $end {
          east { expr {$::die_right - $x} }
          west { expr {$x - $::die_left} }
          north { expr {$::die_top - $y} }
          south { expr {$y - $::die_bottom} }
        }]
        if {$distance > $reach} {
          lappend problems [format "%s %.1f um from the %s end" $name $distance $end]
        }
      }
      lappend places [list [along $position $direction] $name]
    }
    if {![llength $places]} continue
    set places [lsort -real -index 0 $places]
    if {[lindex $places 0 0] <= $previous_end} {
      lappend problems "{$group} starts before the previous group ends"
    }
    set previous_end [lindex $places end 0]
    if {$pin_bits_ascending} {
      set buses [dict create]
      foreach place $places {
        set name [lindex $place 1]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
          dict lappend buses $base $bit
        }
      }
      dict for {base bits} $buses {
        if {$bits ne [lsort -integer $bits]} {
          lappend problems "$base bits not ascending $direction"
        }
      }
    }
  }
  result pin_order [expr {![llength $problems]}] \
    "$edge edge, $direction: $count pins in [llength $groups] groups[expr {[llength $problems] ? ", [lindex $problems 0] ([llength $problems] problems)" : ""}]"
}
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $covered} {
    lappend stray [$bterm getName]
  }
}
result pin_coverage [expr {![llength $stray]}] \
  "[llength $stray] ports outside the pin rules[expr {[llength $stray] ? ", first [lindex $stray 0]" : ""}]"

# SCAN
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[loads_of [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Driver of a net, looking back through buffers: an instance pin or a port name.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
      return [driver_of [[$inst findITerm A] getNet]]
    }
    return $iterm
  }
  foreach bterm [$net getBTerms] {
    return port:[$bterm getName]
  }
  return NULL
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

set scan_flops 0
set plain {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name] || [string match sg13g2_dl* $name]} {
    set allowed 0
    foreach pattern $plain_flops_allowed {
      if {[string match $pattern [$inst getName]]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend plain [$inst getName]
    }
  }
}
result scan_flops [expr {$scan_flops > 0 && ![llength $plain]}] \
  "$scan_flops scan flops, [llength $plain] plain flops or latches outside the allowed list[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]"

set enable [port_net $scan_enable_port]
set enabled 0
if {$enable ne "NULL"} {
  foreach iterm [loads_of $enable] {
    if {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr enabled
    }
  }
}
result scan_enable [expr {$scan_flops > 0 && $enabled == $scan_flops}] \
  "$enabled of $scan_flops scan flops enabled from $scan_enable_port"

set problems {}
foreach {index kind} $scan_chains {
  set input [port_net scan_in\[$index\]]
  set output [port_net scan_out\[$index\]]
  if {$input eq "NULL" || $output eq "NULL"} {
    lappend problems "chain $index has an unconnected port"
    continue
  }
  set head [lmap iterm [loads_of $input] {
    expr {[string match {SCD} [[$iterm getMTerm] getName]] || [string match {scan_in*} [[$iterm getMTerm] getName]] ? $iterm : [continue]}
  }]
  set tail [driver_of $output]
  # In func, test_mode holds the top's scan outputs low through an AND gate,
  # so the chain ends on the gate's other input.
  if {$tail ne "NULL" && ![string match port:* $tail] &&
      [string match sg13g2_and2_* [[[$tail getInst] getMaster] getName]]} {
    set inputs [lmap pin {A B} {[$tail getInst] findITerm $pin}]
    set gated [lmap iterm $inputs {expr {[driver_of [$iterm getNet]] eq "port:test_mode" ? [continue] : $iterm}}]
    if {[llength $gated] == 1} {
      set tail [driver_of [[lindex $gated 0] getNet]]
    }
  }
  if {![llength $head]} {
    lappend problems "scan_in\[$index\] reaches no scan input"
  }
  if {$tail eq "NULL" || [string match port:* $tail]} {
    lappend problems "scan_out\[$index\] has no driver inside the level"
    continue
  }
  set tail_inst [$tail getInst]
  set expected [expr {$kind eq "partition" ? "scan_out*" : "Q"}]
  if {![string match $expected [[$tail getMTerm] getName]]} {
    lappend problems "scan_out\[$index\] driven by [$tail_inst getName]/[[$tail getMTerm] getName]"
  } elseif {[string match *first_stage* [$tail_inst getName]]} {
    lappend problems "chain $index ends on a synchronizer's first stage"
  }
}
result scan_chains [expr {![llength $problems]}] \
  "[expr {[llength $scan_chains] / 2}] chains[expr {[llength $problems] ? ", [join $problems {; }]" : " from scan_in to scan_out"}]"

# ROUTING LAYERS
set settings [interp create]
$settings eval [list set repo_root $repo_root]
$settings eval [list array set env [array get ::env]]
if {[catch {
  $settings eval [list source $repo_root/flow/common/platform.tcl]
  $settings eval [list source $repo_root/$setup_file]
  set layers [$settings eval {set signal_layers}]
} message]} {
  result signal_layers 0 "flow settings unreadable: $message"
} else {
  result signal_layers [expr {[lindex $layers end] eq $signal_layer_max && [lindex $layers 0] in {Metal1 Metal2}}] \
    "signals on [join $layers -], top layer must be $signal_layer_max"
}
interp delete $settings

set supply {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $supply} {
        lappend supply [$layer getName]
      }
    }
  }
}
set missing [lmap layer $supply_layers {expr {$layer in $supply ? [continue] : $layer}}]
set above [lmap layer $supply {expr {$layer in $supply_layers_forbidden ? $layer : [continue]}}]
result supply_layers [expr {![llength $missing] && ![llength $above]}] \
  "grid on [lsort $supply][expr {[llength $missing] ? ", missing $missing" : ""}][expr {[llength $above] ? ", not allowed $above" : ""}]"

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]

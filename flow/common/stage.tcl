set flow_root [file normalize [file dirname [info script]]/..]
set repo_root [file dirname $flow_root]
set block $::env(BLOCK)
set build_dir $repo_root/build/$block
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_root/common/platform.tcl
source $flow_root/$block/setup.tcl

set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# DESIGN INPUT
proc open_netlist {netlist} {
  global block macros
  read_kit_lefs $macros
  read_kit_liberty $macros {slow fast}
  read_verilog $netlist
  link_design $block
  load_modes
}

# After the tree the constraints are read twice, since the port budgets take
# the mean clock arrival, which needs a timed design.
proc open_stage {name} {
  global build_dir macros
  read_db $build_dir/$name.odb
  read_kit_liberty $macros {slow fast}
  load_modes
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
    reload_modes
  }
}

# CONSTRAINTS
# Every mode is read into its own STA mode and timed at the slow and the fast
# corner. A warning while reading, such as a name that matches nothing, stops
# the run.
proc read_mode_sdc {mode} {
  global repo_root block
  set sdc $repo_root/constraints/$block.$mode.sdc
  # The port budget helper refuses a second input delay with a reference pin
  # on a port, counting every mode together. Each mode keeps its own delays,
  # so its record starts empty for every mode.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }

  # Queries inside the SDC, such as all_clocks and the mean clock arrival,
  # answer for the command scene, whatever mode read_sdc is given.
  if {[llength [sta::find_scenes_matching ${mode}_slow]]} {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    tee -variable messages [list read_sdc $sdc]
  } else {
    tee -variable messages [list read_sdc -mode $mode $sdc]
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $messages]
  if {[llength $warnings]} {
    puts [join $warnings "\n"]
    utl::error FLW 1 "[file tail $sdc] gave [llength $warnings] warnings"
  }
}

proc load_modes {} {
  global modes macros
  foreach mode $modes {
    read_mode_sdc $mode
  }
  foreach mode $modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [library_names $macros $corner]
    }
  }

  # The RC tables are sized when first set, so every scene must exist by then.
  foreach mode $modes {
    foreach corner {slow fast} {
      set_scene_rc ${mode}_$corner $corner
    }
  }
}

proc reload_modes {} {
  global modes
  set ::clock_tree_built 1
  foreach mode $modes {
    read_mode_sdc $mode
  }
}

# Inputs that may lack an input delay are named in the block's setup: a clock
# of one mode only, and the asynchronous resets, which set_max_delay bounds.
proc check_constraints {stage} {
  global report_dir
  set allowed [expr {[info exists ::unclocked_inputs] ? $::unclocked_inputs : {}}]
  tee -variable findings -quiet {check_setup -verbose -unconstrained_endpoints -no_input_delay \
    -no_output_delay -no_clock -generated_clocks -loops}
  set file [open $report_dir/${stage}_check_setup.rpt w]
  puts $file $findings
  close $file
  set faults {}
  set category ""
  foreach line [split $findings "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> category]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {![string match "*missing set_input_delay*" $category] || $name ni $allowed} {
      lappend faults "$category $name"
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] "\n"]
    utl::error FLW 2 "check_setup found [llength $faults] unconstrained or unclocked objects"
  }
}

# REPORTS
proc report_stage {stage} {
  global report_dir modes
  set prefix $report_dir/$stage
  report_checks -path_delay max -group_path_count 5 -scenes [lindex $modes 0]_slow \
    -fields {fanout capacitance slew} -digits 3 > ${prefix}_paths_max_slow.rpt
  report_checks -path_delay min -group_path_count 5 -scenes [list [lindex $modes 0]_fast] \
    -digits 3 > ${prefix}_paths_min_fast.rpt
  set file [open ${prefix}_summary.rpt w]
  foreach mode $modes {
    foreach corner {slow fast} {
      set scene [sta::find_scene ${mode}_$corner]
      set figures {}
      foreach side {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      }
      puts $file [format "%-12s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" \
        ${mode}_$corner {*}$figures]
    }
  }
  close $file
  tee -file ${prefix}_summary.rpt -append -quiet {report_design_area}
  tee -file ${prefix}_summary.rpt -append -quiet {report_cell_usage}
}

# Insertion and skew of every clock, in each mode and corner.
proc report_clock_tree {stage} {
  global report_dir modes
  set file $report_dir/${stage}_clock.rpt
  file delete $file
  foreach mode $modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set_mode $mode
      sta::set_cmd_scene [sta::find_scene $scene]
      tee -file $file -append -quiet [list puts "$scene"]
      tee -file $file -append -quiet [list report_clock_latency -scenes $scene -include_internal_latency -digits 3]
      tee -file $file -append -quiet [list report_clock_skew -setup -scenes $scene -include_internal_latency -digits 3]
    }
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# LEGALITY
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is [$inst getOrient], not R0 or MX"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $faults]} {
    puts [join $faults "\n"]
    utl::error FLW 3 "[llength $faults] macro placement faults"
  }
  utl::info FLW 4 "[expr {[llength $boxes] / 2}] macros placed legally"
}

proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] "\n"]
    utl::error FLW 5 "[llength $faults] supply pins unconnected"
  }
}

proc report_utilization {stage} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set file [open $report_dir/${stage}_utilization.rpt w]
  puts $file [format "die          %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $file [format "core area    %.0f um2" $core_area]
  puts $file [format "cell area    %.0f um2 in %d instances" $cells [llength [$block getInsts]]]
  puts $file [format "SRAM area    %.0f um2" $macros]
  puts $file [format "utilization  %.1f%%" [expr {100 * ($cells + $macros) / $core_area}]]
  close $file
}

# REPAIR CLEAN-UP
# repair_timing can string dozens of rebuffer cells on one side path and then
# fail on that path. Every run of at least $minimum such buffers, each feeding
# only the next, is taken out again.
proc remove_buffer_chains {minimum} {
  set next {}
  set has_previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] ||
        ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set loads [lsearch -all -inline -not [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
    if {[llength $loads] != 1 || [llength [[[$inst findITerm X] getNet] getBTerms]]} {
      continue
    }
    set load [[lindex $loads 0] getInst]
    if {[string match rebuffer* [$load getName]] && [[lindex $loads 0] getMTerm] ne "NULL" &&
        [[[lindex $loads 0] getMTerm] getName] eq "A"} {
      dict set next [$inst getName] [$load getName]
      dict set has_previous [$load getName] 1
    }
  }

  set names {}
  dict for {head successor} $next {
    if {[dict exists $has_previous $head]} {
      continue
    }
    set chain [list $head]
    set current $head
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend chain $current
    }
    if {[llength $chain] >= $minimum} {
      lappend names {*}$chain
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  utl::info FLW 6 "removed [llength $names] buffers in chains of $minimum or more"
}

# PARTITION VIEWS
proc partition_liberty {corner} {
  global partition partition_dir
  return $partition_dir/${partition}_$corner.lib
}

proc partition_library {corner} {
  set file [open [partition_liberty $corner]]
  set text [read $file 4096]
  close $file
  if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> name]} {
    utl::error FLW 20 "no library name in [partition_liberty $corner]"
  }
  return $name
}

proc read_top_views {} {
  global macros partition partition_dir
  read_kit_lefs $macros
  read_lef $partition_dir/$partition.lef
  read_kit_liberty $macros {slow fast}
  foreach corner {slow fast} {
    read_liberty [partition_liberty $corner]
  }
}

# CONSTRAINTS
# A warning while reading, such as a name that matches nothing, stops the run.
proc read_top_sdc {mode} {
  global repo_root
  set sdc $repo_root/constraints/rdo_top.$mode.sdc
  tee -variable messages -quiet [list read_sdc -mode $mode $sdc]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $messages]
  if {[llength $warnings]} {
    puts [join $warnings "\n"]
    utl::error FLW 21 "[file tail $sdc] gave [llength $warnings] warnings"
  }
}

# As check_constraints of the common flow, but also accepting outputs and channel pins that
# set_max_delay alone bounds.
proc check_top_constraints {stage} {
  global report_dir unclocked_inputs unclocked_outputs bounded_endpoints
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
    if {[string match "*missing set_input_delay*" $category] && $name in $unclocked_inputs} {
      continue
    }
    if {[string match "*missing set_output_delay*" $category] && $name in $unclocked_outputs} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $category] &&
        [llength [lmap pattern $bounded_endpoints {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    lappend faults "$category $name"
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] "\n"]
    utl::error FLW 22 "check_setup found [llength $faults] unconstrained or unclocked objects"
  }
}

proc load_top_modes {} {
  global modes macros
  foreach mode $modes {
    read_top_sdc $mode
  }
  foreach mode $modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode \
        -liberty [concat [library_names $macros $corner] [partition_library $corner]]
    }
  }

  # Layer RC is set once every scene exists; setting it between definitions crashes.
  foreach mode $modes {
    foreach corner {slow fast} {
      set_scene_rc ${mode}_$corner $corner
    }
  }
}

# Port budgets count from the mean clock arrival once the tree is built. The
# scenes must exist for that measurement, so each mode is read a second time,
# with its own scene as the command scene, since SDC commands act on the
# command scene's mode whatever read_sdc -mode names.
proc reload_top_modes {} {
  global modes
  set ::clock_tree_built 1
  foreach mode $modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    # The sign-off SDC helper keeps one list of ports that carry a reference
    # pin for the whole session, and each mode has its own input delays.
    set ::clock_arrival::referenced {}
    read_top_sdc $mode
  }
  sta::set_cmd_scene [sta::find_scene [lindex $modes 0]_slow]
}

proc open_top_stage {name} {
  global build_dir signal_layers layer_adjustments
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set ::clock_tree_built 0
  read_top_views
  read_db $build_dir/$name.odb
  load_top_modes
  if {$tree_built} {
    reload_top_modes
  }
  set_routing_layers -signal [join $signal_layers -]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# CLOCK AND LANE MEASUREMENTS
# Arrival at a pin in one scene, in ns: the rising clock edge, or the latest
# (max) or earliest (min) data edge.
proc pin_arrival {pin scene {side clock}} {
  sta::worst_slack_cmd max
  set clock [string match clock* $side]
  set early [expr {$side in {min clock_min}}]
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge [expr {$clock ? "rise" : "rise fall"}] {
      set paths [$vertex path_iterator $edge [expr {$early ? "min" : "max"}]]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ (\S+) } $tag -> tag_scene] || $tag_scene ne $scene} continue
        if {$clock != [string match "*(clock prop)*" $tag]} continue
        lappend found [$path arrival]
      }
      $paths finish
    }
  }
  if {![llength $found]} {
    utl::error FLW 90 "no arrival at [get_full_name $pin] in $scene"
  }
  set time [expr {$early ? [tcl::mathfunc::min {*}$found] : [tcl::mathfunc::max {*}$found]}]
  return [sta::time_sta_ui $time]
}

# Rising max_clock_tree_path or min_clock_tree_path of a channel clock pin in
# the channel's timing view, the latency from that pin to its registers.
proc channel_latency {pin corner {side max}} {
  set file [open [partition_liberty $corner]]
  set text [read $file]
  close $file
  set pin_pattern [format {pin\("?%s"?\) \{(.*?)\n    \}} $pin]
  set path_pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
  if {![regexp $pin_pattern $text -> body] || ![regexp $path_pattern $body -> latency]} {
    utl::error FLW 91 "no ${side}_clock_tree_path on $pin in [partition_liberty $corner]"
  }
  return $latency
}

# Earliest and latest latency from a channel clock pin to the channel's
# registers. A view written before the channel's tree has a zero minimum,
# and then the channel's own clock tree report stands in.
proc channel_tree_latency {pin corner} {
  global partition_dir channel_clock_report modes
  set early [channel_latency $pin $corner min]
  set late [channel_latency $pin $corner max]
  if {$early > 0} {
    return [list $early $late]
  }
  set report $partition_dir/$channel_clock_report
  if {![file readable $report]} {
    utl::error FLW 92 "the channel's view has no tree and $report is missing"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set clock [expr {$pin eq "lane_clk" ? "lane_clk" : $pin}]
  set pattern [format {%s_%s\nClock %s\nrise -> rise\n.*?\n\s*([0-9.]+)\s+([0-9.]+) latency} [lindex $modes 0] $corner $clock]
  if {![regexp $pattern $text -> early late]} {
    utl::error FLW 93 "no $clock latency at $corner in $report"
  }
  return [list $early $late]
}

# clk_core insertion and skew over the top's registers and banks and, through
# the channel's timing view, the registers of all four channels.
proc report_clock_balance {stage} {
  global modes report_dir partition
  set file [open $report_dir/${stage}_clock_balance.rpt w]
  puts $file [format "%-12s %-26s %8s %8s %8s" scene sinks earliest latest spread]
  foreach corner {slow fast} {
    set scene [lindex $modes 0]_$corner
    set top {}
    foreach pin [all_registers -clock_pins] {
      if {[[[$pin instance] cell] name] ne $partition} {
        lappend top [pin_arrival $pin $scene]
      }
    }
    set channel_early {}
    set channel_late {}
    lassign [channel_tree_latency clk_core $corner] inner_early inner_late
    foreach pin [get_pins u_channel*/clk_core] {
      set arrival [pin_arrival $pin $scene]
      lappend channel_early [expr {$arrival + $inner_early}]
      lappend channel_late [expr {$arrival + $inner_late}]
    }
    set early [tcl::mathfunc::min {*}$top]
    set late [tcl::mathfunc::max {*}$top]
    puts $file [format "%-12s %-26s %8.3f %8.3f %8.3f" $scene "top ([llength $top])" $early $late [expr {$late - $early}]]
    set early [tcl::mathfunc::min {*}$channel_early]
    set late [tcl::mathfunc::max {*}$channel_late]
    puts $file [format "%-12s %-26s %8.3f %8.3f %8.3f" $scene "channel registers (4)" $early $late [expr {$late - $early}]]
    set early [tcl::mathfunc::min {*}$top {*}$channel_early]
    set late [tcl::mathfunc::max {*}$top {*}$channel_late]
    puts $file [format "%-12s %-26s %8.3f %8.3f %8.3f" $scene "both levels" $early $late [expr {$late - $early}]]
  }
  close $file
}

# Per lane, the delay from each bit's pin to its channel pin less that of the
# lane clock, late against late and early against early, the spread of each
# over the 13 bits, and the lane clock's insertion down to the channel's
# registers. The input window of the lane pins is taken out of the data.
proc report_lane_bundles {stage} {
  global modes report_dir lane_window
  lassign $lane_window window_early window_late
  set file [open $report_dir/${stage}_lane_bundles.rpt w]
  puts $file [format "%-12s %-5s %20s %20s %10s" scene lane "late data-clk" "early data-clk" insertion]
  foreach corner {slow fast} {
    set scene [lindex $modes 0]_$corner
    foreach lane {0 1 2 3} {
      set clock_late [pin_arrival [get_pins u_channel$lane/lane_clk] $scene clock]
      set clock_early [pin_arrival [get_pins u_channel$lane/lane_clk] $scene clock_min]
      set late {}
      set early {}
      foreach pin [get_pins "u_channel$lane/lane_data* u_channel$lane/lane_frame"] {
        lappend late [expr {[pin_arrival $pin $scene max] - $window_late - $clock_late}]
        lappend early [expr {[pin_arrival $pin $scene min] - $window_early - $clock_early}]
      }
      set figures {}
      foreach offsets [list $late $early] {
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        lappend figures [format "%6.3f..%6.3f (%5.3f)" $low $high [expr {$high - $low}]]
      }
      puts $file [format "%-12s %-5d %20s %20s %10.3f" $scene $lane {*}$figures \
        [expr {$clock_late + [lindex [channel_tree_latency lane_clk $corner] 1]}]]
    }
  }
  close $file
}

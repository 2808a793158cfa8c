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

proc open_top_stage {name} {
  global build_dir signal_layers layer_adjustments
  read_top_views
  read_db $build_dir/$name.odb
  load_top_modes
  set_routing_layers -signal [join $signal_layers -]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

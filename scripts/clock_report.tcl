set repo_root [file normalize [file dirname [info script]]/..]
set session_limit [expr {[info exists ::env(CLOCK_SECONDS)] ? $::env(CLOCK_SECONDS) : 1800}]

# The specification's limits
set insertion_limit 5.1                ;# clk_core, port to every core sink of both levels
set skew_limit 0.8
set lane_insertion_limit 4.6
set modes {func shift}
set corners {slow typ fast}

proc result {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
}

# ONE SESSION PER MODE AND CORNER
# OpenSTA merges arrivals over every scene that is loaded, so the script runs
# itself once for each mode and corner, each session with one Liberty corner
# and one SDC.
if {![info exists ::env(CLOCK_SCENE)]} {
  set passed 0
  set failed 0
  set problems {}
  foreach variable {CLOCK_DB CLOCK_LEVEL} {
    if {![info exists ::env($variable)]} {
      lappend problems "$variable is not set"
    }
  }
  if {![llength $problems] && ![file readable $::env(CLOCK_DB)]} {
    lappend problems "cannot read $::env(CLOCK_DB)"
  }
  if {![llength $problems] && $::env(CLOCK_LEVEL) ni {rdo_channel rdo_top}} {
    lappend problems "CLOCK_LEVEL must be rdo_channel or rdo_top"
  }
  if {[llength $problems]} {
    foreach problem $problems {
      result 0 inputs $problem
    }
    puts "clock_report: 0 passed, [llength $problems] failed"
    exit 1
  }

  set level $::env(CLOCK_LEVEL)
  set work [expr {[info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : "$repo_root/build/own/clock_report/$level"}]
  file mkdir $work
  file copy -force $::env(CLOCK_DB) $work/$level.odb
  set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
  puts "clock report of $level from $::env(CLOCK_DB)"

  foreach mode $modes {
    foreach corner $corners {
      set log $work/${mode}_$corner.log
      set status [catch {
        exec timeout $session_limit env CLOCK_SCENE=$mode,$corner CLOCK_SNAPSHOT=$work/$level.odb \
          openroad -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1
      }]
      set file [open $log]
      set lines [split [read $file] "\n"]
      close $file
      foreach line $lines {
        if {[regexp {^(PASS|FAIL) } $line -> verdict]} {
          puts $line
          incr [expr {$verdict eq "PASS" ? "passed" : "failed"}]
        } elseif {[regexp {^NOTE } $line]} {
          puts $line
        }
      }
      if {$status || [lsearch -exact $lines "scene $mode $corner done"] < 0} {
        result 0 "session $mode $corner" "openroad did not finish within $session_limit s, see $log"
        incr failed
      }
    }
  }
  puts "clock_report: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# DESIGN AND LIBRARIES
source $repo_root/flow/common/platform.tcl
lassign [split $::env(CLOCK_SCENE) ,] mode corner
set level $::env(CLOCK_LEVEL)
set scene ${mode}_$corner
read_db $::env(CLOCK_SNAPSHOT)
set block [ord::get_db_block]

set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && $master ni $macros} {
    lappend macros $master
  } elseif {$master eq "rdo_channel"} {
    lappend partitions $inst
  }
}
read_kit_liberty $macros [list $corner]
set libraries [library_names $macros $corner]
set views [expr {[info exists ::env(CLOCK_VIEWS)] ? $::env(CLOCK_VIEWS) : "$repo_root/build/rdo_channel"}]
set view $views/rdo_channel_$corner.lib
if {[llength $partitions]} {
  read_liberty $view
  lappend libraries rdo_channel_$corner
}

# CONSTRAINTS AND PARASITICS
# Derates are removed so that insertion and skew describe the tree itself.
# The OCV margin belongs to the slack that sign-off checks.
set ::clock_tree_built 1
read_sdc -mode $mode $repo_root/constraints/$level.$mode.sdc
define_scene $scene -mode $mode -liberty $libraries
set_scene_rc $scene $corner
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef [string map [list CORNER [dict get $corner_cells $corner]] $::env(CLOCK_SPEF)]
  read_spef $spef
  puts "NOTE parasitics of $scene from $spef"
} else {
  estimate_parasitics -placement
  puts "NOTE parasitics of $scene estimated from placement"
}

# CLOCK SINKS
# Every pin that a clock port reaches through buffers, inverters, delay
# cells, clock gates and the lane clock mux. Clock gates are sinks of their
# own and pass the clock on. Antenna diodes on a clock net are no sinks.
proc tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate|mux2|slgcp|lgcp)} $master]
}

proc collect_sinks {net} {
  global sinks seen_nets
  if {$net eq "NULL" || [info exists seen_nets([$net getName])]} {
    return
  }
  set seen_nets([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
      if {$pin eq "CLK"} {
        lappend sinks [list gate $inst $pin]
        collect_sinks [[$inst findITerm GCLK] getNet]
      }
    } elseif {[tree_cell $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          collect_sinks [$output getNet]
        }
      }
    } elseif {[[$inst getMaster] isBlock]} {
      lappend sinks [list [expr {$master eq "rdo_channel" ? "partition" : "macro"}] $inst $pin]
    } elseif {[string match sg13g2_antenna* $master]} {
      continue
    } elseif {[string match sg13g2_* $master]} {
      lappend sinks [list register $inst $pin]
    }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set sinks {}
foreach port $clock_ports {
  collect_sinks [[$block findBTerm $port] getNet]
}

# Clock tree latency of a channel clock pin, rise, from its timing view.
proc view_latency {view pin} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $view"
  }
  set latency {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $start]
    if {![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
      error "no $type of $pin in $view"
    }
    lappend latency $value
  }
  return $latency
}

# INSERTION AND SKEW
# Arrivals count from the clock port, so the driving cell of the SDC adds
# nothing. A channel counts with its pin arrival plus the view's latency, its
# earliest sink for skew and its latest for insertion. Clock gates stand ahead
# of their registers in the tree, so they count for insertion but not skew.
foreach clock_name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set clock [get_clocks $clock_name]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set is_lane [string match lane_clk* $clock_name]
  if {$is_lane && $mode ne "func"} continue

  set origin [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
  set latest {}
  set earliest_skew {}
  set latest_skew {}
  set counts [dict create register 0 macro 0 gate 0 partition 0]
  set unknown {}
  foreach sink $sinks {
    lassign $sink kind inst pin_name
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {$pin in {"" NULL}} {
      lappend unknown "[$inst getName]/$pin_name"
      continue
    }
    if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set arrival [expr {[get_property $pin arrival_max_rise] - $origin}]
    set name [get_full_name $pin]
    set first $arrival
    set last $arrival
    if {$kind eq "partition"} {
      if {[catch {view_latency $view $pin_name} inner]} {
        result 0 "$clock_name $mode $corner" $inner
        continue
      }
      set first [expr {$arrival + [lindex $inner 0]}]
      set last [expr {$arrival + [lindex $inner 1]}]
      set name "$name + view"
    }
    dict incr counts $kind
    if {$latest eq "" || $last > [lindex $latest 0]} {
      set latest [list $last $name]
    }
    if {$kind eq "gate"} continue
    if {$earliest_skew eq "" || $first < [lindex $earliest_skew 0]} {
      set earliest_skew [list $first $name]
    }
    if {$latest_skew eq "" || $last > [lindex $latest_skew 0]} {
      set latest_skew [list $last $name]
    }
  }
  set count_text [join [lmap {kind count} $counts {expr {$count ? "$count $kind" : [continue]}}] ", "]
  if {[llength $unknown]} {
    result 0 "$clock_name sinks $mode $corner" "[llength $unknown] pins not found by the timer, first [lindex $unknown 0]"
  }

  if {$latest eq ""} {
    result 0 "$clock_name insertion $mode $corner" "no sink reached from $port"
    continue
  }
  set limit [expr {$is_lane ? $lane_insertion_limit : $insertion_limit}]
  lassign $latest insertion worst
  result [expr {$insertion <= $limit}] "$clock_name insertion $mode $corner" \
    [format "%.3f ns at %s (limit %.1f ns; %s)" $insertion $worst $limit $count_text]
  if {$is_lane} continue

  lassign $earliest_skew early early_name
  lassign $latest_skew late late_name
  set skew [expr {$late - $early}]
  result [expr {$skew <= $skew_limit}] "$clock_name skew $mode $corner" \
    [format "%.3f ns from %.3f at %s to %.3f at %s (limit %.1f ns)" \
      $skew $early $early_name $late $late_name $skew_limit]
}
if {[llength $partitions]} {
  puts "NOTE channel sinks of $scene from [file tail $view], which holds the latency of the channel's func mode"
}
puts "scene $mode $corner done"

set repo_root [file normalize [file dirname [info script]]/..]
set script [file normalize [info script]]
set session_limit [expr {[info exists ::env(CLOCK_SECONDS)] ? $::env(CLOCK_SECONDS) : 1800}]

# The specification's limits
set insertion_limit 5.1                ;# clk_core, port to every core sink of both levels
set skew_limit 0.8
set lane_insertion_limit 4.6
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : {func shift}}]
set corners {slow typ fast}

proc result {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
}

# ONE SESSION PER MODE AND CORNER
# OpenSTA merges arrivals over every scene that is loaded, so the script runs
# itself once for each mode and corner, each session with one Liberty corner
# and one SDC. The channel is timed on its own database. The top is timed
# flat, with the four channels' netlists and parasitics linked in, because a
# channel's timing view gives its latency from an ideal clock pin, not the
# slew that the top's tree delivers.
if {![info exists ::env(CLOCK_SCENE)]} {
  set passed 0
  set failed 0
  set level [expr {[info exists ::env(CLOCK_LEVEL)] ? $::env(CLOCK_LEVEL) : ""}]
  set inputs {}
  switch $level {
    rdo_channel { set inputs CLOCK_DB }
    rdo_top { set inputs {FLAT_TOP_DB FLAT_CHANNEL_DB} }
    default {
      result 0 inputs "CLOCK_LEVEL must be rdo_channel or rdo_top"
      incr failed
    }
  }
  foreach variable $inputs {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      result 0 inputs "$variable is not set or not readable"
      incr failed
    }
  }
  foreach mode $modes {
    if {$mode ni {func shift}} {
      result 0 inputs "no mode $mode"
      incr failed
    }
  }
  if {$failed} {
    puts "clock_report: 0 passed, $failed failed"
    exit 1
  }

  set work [expr {[info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : "$repo_root/build/own/clock_report/$level"}]
  file mkdir $work
  set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
  if {$level eq "rdo_top"} {
    set tool sta
    set ::env(FLAT_WORK) $work/flat
    set log $work/prepare.log
    set status [catch {
      exec timeout $session_limit env FLAT_STEP=prepare openroad -no_init -no_splash -threads $threads -exit \
        $repo_root/scripts/flat_timing.tcl > $log 2>@1
    }]
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(FAIL|NOTE) (.*)$} $line -> verdict]} {
        puts $line
        incr failed [expr {$verdict eq "FAIL"}]
      }
    }
    close $file
    if {$status} {
      result 0 prepare "the flat design was not prepared, see $log"
      puts "clock_report: 0 passed, [incr failed] failed"
      exit 1
    }
    puts "clock report of rdo_top, flat, from $::env(FLAT_TOP_DB) and $::env(FLAT_CHANNEL_DB)"
  } else {
    set tool openroad
    file copy -force $::env(CLOCK_DB) $work/$level.odb
    puts "clock report of $level from $::env(CLOCK_DB)"
  }

  foreach mode $modes {
    foreach corner $corners {
      set log $work/${mode}_$corner.log
      set start [clock seconds]
      set status [catch {
        exec timeout $session_limit env CLOCK_SCENE=$mode,$corner CLOCK_LEVEL=$level CLOCK_WORK=$work \
          $tool -no_init -no_splash -threads $threads -exit $script > $log 2>@1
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
        result 0 "session $mode $corner" "$tool did not finish within $session_limit s, see $log"
        incr failed
      } else {
        puts "NOTE session $mode $corner took [expr {[clock seconds] - $start}] s"
      }
    }
  }
  puts "clock_report: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# DESIGN, CONSTRAINTS AND PARASITICS
lassign [split $::env(CLOCK_SCENE) ,] mode corner
set level $::env(CLOCK_LEVEL)
set work $::env(CLOCK_WORK)
if {$level eq "rdo_top"} {
  set ::env(FLAT_STEP) load,$mode,$corner
  source $repo_root/scripts/flat_timing.tcl
  lassign [split $::env(CLOCK_SCENE) ,] mode corner
  set expected_clocks {clk_core lane_clk0 lane_clk1 lane_clk2 lane_clk3}
} else {
  source $repo_root/flow/common/platform.tcl
  read_db $work/$level.odb
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master] && $master ni $macros} {
      lappend macros $master
    }
  }
  read_kit_liberty $macros [list $corner]
  set ::clock_tree_built 1
  read_sdc -mode $mode $repo_root/constraints/$level.$mode.sdc
  define_scene ${mode}_$corner -mode $mode -liberty [library_names $macros $corner]
  set_scene_rc ${mode}_$corner $corner
  if {[info exists ::env(CLOCK_SPEF)]} {
    set spef [string map [list CORNER [dict get $corner_cells $corner]] $::env(CLOCK_SPEF)]
    read_spef $spef
    puts "NOTE parasitics of $mode $corner from $spef"
  } else {
    estimate_parasitics -placement
    puts "NOTE parasitics of $mode $corner estimated from placement"
  }
  set expected_clocks {clk_core lane_clk}
}

# Derates are removed so that insertion and skew describe the tree itself.
# The OCV margin belongs to the slack that sign-off checks.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}

# CLOCK SINKS
# Every input pin that the timer finds in a clock's network. Register and
# SRAM clock pins are sinks. Clock gates are sinks of their own and pass the
# clock on, like the buffers, inverters, delay cells and the lane clock mux.
# Antenna diodes on a clock net are no sinks. Any other pin is a fault.
set sinks [dict create]
set strays [dict create]
set shared {}
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} continue
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {[regexp {^sg13g2_(slgcp|lgcp)} $master] && $pin_name eq "CLK"} {
    set kind gate
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate|mux2|antenna)} $master]} {
    continue
  } elseif {[get_property $pin is_register_clock]} {
    set kind [expr {[string match RM_IHPSG13_* $master] ? "macro" : "register"}]
  } else {
    foreach clock_name $clocks {
      dict lappend strays $clock_name [get_full_name $pin]
    }
    continue
  }
  if {[llength $clocks] > 1} {
    lappend shared [get_full_name $pin]
    continue
  }
  dict lappend sinks [lindex $clocks 0] [list $kind $pin]
}
if {[llength $shared]} {
  result 0 "sinks $mode $corner" "[llength $shared] sinks reached by more than one clock, first [lindex $shared 0]"
}

set unclocked {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  result 0 "sinks $mode $corner" "[llength $unclocked] register clock pins reached by no clock, first [lindex $unclocked 0]"
}

# Drivers in a clock's network must have parasitics. The tree builder's dummy
# loads leave their outputs open, so they have none and need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    result 0 "parasitics $mode $corner" "cannot read the annotation report line '$name'"
    continue
  }
  if {![llength [get_property $pin clocks]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  result 0 "parasitics $mode $corner" "[llength $bare] clock tree drivers without parasitics, first [lindex $bare 0]"
} else {
  puts "NOTE every clock tree driver of $mode $corner has parasitics"
}

# INSERTION AND SKEW
# Arrivals count from the clock port. Clock gates stand ahead of their
# registers in the tree, so they count for insertion but not skew.
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock_name $expected_clocks {
  if {$clock_name ni $clock_names} {
    result 0 "$clock_name $mode $corner" "no such clock in constraints/$level.$mode.sdc"
  }
}
foreach clock_name $clock_names {
  set clock [get_clocks $clock_name]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set is_lane [string match lane_clk* $clock_name]
  if {$is_lane && $mode ne "func"} continue

  if {[dict exists $strays $clock_name]} {
    set names [dict get $strays $clock_name]
    result 0 "$clock_name sinks $mode $corner" "[llength $names] pins that are neither tree cells nor sinks, first [lindex $names 0]"
  }
  if {![dict exists $sinks $clock_name]} {
    result 0 "$clock_name insertion $mode $corner" "no sink reached from $port"
    continue
  }
  set origin [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
  set latest {}
  set earliest_skew {}
  set latest_skew {}
  set counts [dict create register 0 macro 0 gate 0]
  foreach sink [dict get $sinks $clock_name] {
    lassign $sink kind pin
    set arrival [expr {[get_property $pin arrival_max_rise] - $origin}]
    set name [get_full_name $pin]
    dict incr counts $kind
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    if {$kind eq "gate"} continue
    if {$earliest_skew eq "" || $arrival < [lindex $earliest_skew 0]} {
      set earliest_skew [list $arrival $name]
    }
    if {$latest_skew eq "" || $arrival > [lindex $latest_skew 0]} {
      set latest_skew [list $arrival $name]
    }
  }
  set count_text [join [lmap {kind count} $counts {expr {$count ? "$count $kind" : [continue]}}] ", "]

  set limit [expr {$is_lane ? $lane_insertion_limit : $insertion_limit}]
  lassign $latest insertion worst
  result [expr {$insertion <= $limit}] "$clock_name insertion $mode $corner" \
    [format "%.3f ns at %s (limit %.1f ns; %s)" $insertion $worst $limit $count_text]
  if {$is_lane} continue

  if {$earliest_skew eq ""} {
    result 0 "$clock_name skew $mode $corner" "no register or SRAM sink reached from $port"
    continue
  }
  lassign $earliest_skew early early_name
  lassign $latest_skew late late_name
  set skew [expr {$late - $early}]
  result [expr {$skew <= $skew_limit}] "$clock_name skew $mode $corner" \
    [format "%.3f ns from %.3f at %s to %.3f at %s (limit %.1f ns)" \
      $skew $early $early_name $late $late_name $skew_limit]
}
puts "scene $mode $corner done"

set repo_root [file normalize [file dirname [info script]]/..]
set script [file normalize [info script]]
set work [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "$repo_root/build/own/flat_timing"}]
set session_limit [expr {[info exists ::env(FLAT_SECONDS)] ? $::env(FLAT_SECONDS) : 3600}]
set modes [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : {func shift}}]
set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : {slow fast}}]
set prepared_corners {slow typ fast}
set channels {u_channel0 u_channel1 u_channel2 u_channel3}
set levels {rdo_channel rdo_top}

proc result {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
}

# Parasitics of a level at a corner: a SPEF named by FLAT_TOP_SPEF or
# FLAT_CHANNEL_SPEF, in which CORNER stands for the kit's corner name (as in
# slow_1p08V_125C.spef), or else the estimate written from its placement.
proc spef_file {level corner} {
  global work corner_cells
  set variable [expr {$level eq "rdo_top" ? "FLAT_TOP_SPEF" : "FLAT_CHANNEL_SPEF"}]
  if {[info exists ::env($variable)]} {
    return [string map [list CORNER [dict get $corner_cells $corner]] $::env($variable)]
  }
  return $work/${level}_$corner.spef
}

# Runs one session of this script and passes on its result lines. Returns 1
# when the session finished with its marker.
proc run_session {tool step log marker} {
  set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
  set status [catch {
    exec timeout $::session_limit env FLAT_STEP=$step $tool -no_init -no_splash -threads $threads -exit $::script > $log 2>@1
  }]
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^(PASS|FAIL) } $line -> verdict]} {
      puts $line
      incr ::[expr {$verdict eq "PASS" ? "passed" : "failed"}]
    } elseif {[regexp {^NOTE } $line]} {
      puts $line
    }
  }
  return [expr {!$status && [lsearch -exact $lines $marker] >= 0}]
}

# Nets of a SPEF file by name, each as its list of lines, with a name map
# expanded. Only nets that pass the filter (a proc taking the lines) are kept.
proc read_spef_nets {path filter} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set names [dict create]
  set header {}
  set nets [dict create]
  set section header
  set current {}
  foreach line $lines {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set section net
      set current [list $line]
      continue
    }
    switch $section {
      header {
        if {[string match {\*PORTS*} $line]} {
          set section ports
        } else {
          lappend header $line
        }
      }
      map {
        if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
          dict set names $key $name
        } elseif {[string match {\*PORTS*} $line]} {
          set section ports
        }
      }
      net {
        lappend current $line
        if {[string match {\*END*} $line]} {
          if {[dict size $names]} {
            set current [lmap item $current {expand_names $item $names}]
          }
          if {[{*}$filter $current]} {
            dict set nets [lindex [words [lindex $current 0]] 1] $current
          }
          set section between
        }
      }
    }
  }
  return [list $header $nets]
}

proc words {line} {
  return [regexp -all -inline {\S+} $line]
}

proc expand_names {line names} {
  set words {}
  foreach word [words $line] {
    if {[regexp {^(\*\d+)(.*)$} $word -> key rest] && [dict exists $names $key]} {
      set word [dict get $names $key]$rest
    }
    lappend words $word
  }
  return [join $words " "]
}

proc is_port_net {net} {
  return [expr {[lsearch -glob $net "\\*P *"] >= 0}]
}

proc touches_channel {net} {
  return [expr {[lsearch -regexp $net {^\*I u_channel\d+:}] >= 0}]
}

# One parasitic network for each net that crosses a channel's edge: the top's
# part joined at the channel pin to the channel's part, whose names take the
# instance as prefix. OpenSTA keeps a single network for each flat net, so
# read separately the channel's part would be lost. A channel port is named as
# the instance's pin (u_channel0:res_data[39]) wherever it appears, in the
# coupling capacitors of other nets too, where OpenSTA finds no pin named
# u_channel0/res_data[39].
proc write_boundary_spef {corner} {
  global work
  lassign [read_spef_nets [spef_file rdo_top $corner] touches_channel] header top_nets
  lassign [read_spef_nets [spef_file rdo_channel $corner] is_port_net] channel_header channel_nets
  foreach unit {T_UNIT R_UNIT} {
    if {[lsearch -inline -glob $header "\\*$unit *"] ne [lsearch -inline -glob $channel_header "\\*$unit *"]} {
      error "the two SPEF files differ in $unit"
    }
  }

  # Sign-off scales each corner's capacitance through C_UNIT, so the
  # channel's values are converted to the top's unit.
  set picofarads [dict create PF 1.0 FF 0.001]
  set scales {}
  foreach lines [list $header $channel_header] {
    if {![regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)} [lsearch -inline -glob $lines "\\*C_UNIT *"] -> value unit]} {
      error "no C_UNIT in PF or FF"
    }
    lappend scales [expr {$value * [dict get $picofarads $unit]}]
  }
  set scale [expr {[lindex $scales 1] / [lindex $scales 0]}]
  set divider /
  regexp {^\*DIVIDER\s+(\S)} [lsearch -inline -glob $header "\\*DIVIDER *"] -> divider
  set by_port [dict create]
  dict for {name net} $channel_nets {
    set port [lindex [words [lsearch -inline -glob $net "\\*P *"]] 1]
    dict set by_port $port $net
  }

  set file [open $work/boundary_$corner.spef w]
  puts $file [join $header "\n"]
  set joined 0
  dict for {name net} $top_nets {
    set total [lindex [words [lindex $net 0]] 2]
    set connections {}
    set capacitors {}
    set resistors {}
    set section ""
    foreach line [lrange $net 1 end] {
      switch -glob -- $line {
        {\*CONN*} { set section connections }
        {\*CAP*} { set section capacitors }
        {\*RES*} { set section resistors }
        {\*END*} { set section "" }
        "" {}
        default { lappend $section $line }
      }
    }
    foreach connection [lsearch -all -inline -regexp $connections {^\*I u_channel\d+:}] {
      regexp {^\*I (u_channel\d+):(\S+)} $connection -> instance port
      if {![dict exists $by_port $port]} continue
      set inner [dict get $by_port $port]
      set total [expr {$total + [lindex [words [lindex $inner 0]] 2] * $scale}]
      set section ""
      foreach line [lrange $inner 1 end] {
        switch -glob -- $line {
          {\*CONN*} { set section connections; continue }
          {\*CAP*} { set section capacitors; continue }
          {\*RES*} { set section resistors; continue }
          {\*END*} - "" { continue }
          {\*P *} { continue }
        }
        set words [words $line]
        if {$section eq "connections"} {
          lset words 1 $instance$divider[lindex $words 1]
        } else {
          for {set index 1} {$index < [llength $words] - 1} {incr index} {
            set node [lindex $words $index]
            lset words $index [expr {[dict exists $by_port $node] ? "$instance:$node" : "$instance$divider$node"}]
          }
          if {$section eq "capacitors"} {
            lset words end [expr {[lindex $words end] * $scale}]
          }
        }
        lappend $section [join $words " "]
      }
      incr joined
    }
    puts $file "\n*D_NET $name $total\n*CONN"
    puts $file [join $connections "\n"]
    foreach {section lines} [list CAP $capacitors RES $resistors] {
      puts $file "*$section"
      set index 0
      foreach line $lines {
        puts $file "[incr index] [join [lrange [words $line] 1 end] " "]"
      }
    }
    puts $file "*END"
  }
  close $file
  return $joined
}

# An edge counts when this mode's constraints leave it enabled: not cut by a
# constant, set_disable_timing, a loop break or a default-off arc.
proc enabled {edge} {
  return [expr {![$edge is_disabled_constant] && ![$edge is_disabled_constraint] &&
    ![$edge is_disabled_loop] && ![$edge is_disabled_preset_clear] && ![$edge is_disabled_cond_default]}]
}

# A load is timed when it is a top port, starts an enabled arc or ends a
# timing check.
proc timed_load {vertex} {
  if {[sta::Pin_is_top_level_port [$vertex pin]]} {
    return 1
  }
  foreach iterator {out_edge_iterator in_edge_iterator} {
    set edges [$vertex $iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire" && [enabled $edge]} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Class of a driver pin and its loads: "no load", "tie" (a cell with no input
# arc and a constant output), "timed" with its timed loads, or "untimed".
proc driver_class {pin} {
  set loads {}
  set timed {}
  set inputs 0
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set wire [$edges next]
      if {[$wire role] ne "wire"} continue
      set load [$wire to]
      lappend loads [$load pin]
      if {[enabled $wire] && [timed_load $load]} {
        lappend timed [$load pin]
      }
    }
    $edges finish
    set edges [$vertex in_edge_iterator]
    if {[$edges has_next]} {
      set inputs 1
    }
    $edges finish
  }
  if {![llength $loads]} {
    return [list "no load" $loads {}]
  }
  if {!$inputs && ![sta::Pin_is_top_level_port $pin] && [sta::pin_sim_logic_value $pin] in {0 1}} {
    return [list tie $loads {}]
  }
  return [list [expr {[llength $timed] ? "timed" : "untimed"}] $loads $timed]
}

source $repo_root/flow/common/platform.tcl
set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "all"}]

# DRIVER
# Netlists and parasitics are written once for each level, then each mode
# and corner is timed in a session of its own, since OpenSTA merges every
# scene that is loaded.
if {$step in {all prepare}} {
  set passed 0
  set failed 0
  set databases [dict create rdo_top FLAT_TOP_DB rdo_channel FLAT_CHANNEL_DB]
  foreach level $levels {
    set variable [dict get $databases $level]
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      result 0 inputs "$variable is not set or not readable"
      incr failed
    }
  }
  if {$failed} {
    puts "flat_timing: 0 passed, $failed failed"
    exit 1
  }

  file mkdir $work
  foreach level $levels {
    file copy -force $::env([dict get $databases $level]) $work/$level.odb
    puts "NOTE $level from $::env([dict get $databases $level])"
    foreach corner $prepared_corners {
      set log $work/prepare_${level}_$corner.log
      if {![run_session openroad prepare,$level,$corner $log "prepared $level $corner"]} {
        result 0 "prepare $level $corner" "openroad did not finish within $session_limit s, see $log"
        incr failed
      }
    }
  }
  if {!$failed} {
    foreach corner $prepared_corners {
      if {[catch {write_boundary_spef $corner} joined]} {
        result 0 "parasitics $corner" "the nets across the channels' edges were not joined: $joined"
        incr failed
      } else {
        puts "NOTE $corner: $joined channel pins joined to the top's nets"
      }
    }
  }
  if {$step eq "prepare" || $failed} {
    if {$step eq "prepare"} {
      puts "flat_timing prepare: $passed passed, $failed failed"
    } else {
      puts "flat_timing: $passed passed, $failed failed"
    }
    exit [expr {$failed > 0}]
  }

  foreach mode $modes {
    foreach corner $corners {
      set log $work/${mode}_$corner.log
      if {![run_session sta time,$mode,$corner $log "timed $mode $corner"]} {
        result 0 "session $mode $corner" "sta did not finish within $session_limit s, see $log"
        incr failed
      }
    }
  }
  puts "flat_timing: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

lassign [split $step ,] action first second

# NETLIST AND PARASITICS OF ONE LEVEL
if {$action eq "prepare"} {
  set level $first
  set corner $second
  read_db $work/$level.odb
  set block [ord::get_db_block]
  set macros {}
  set partitions 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master] && $master ni $macros} {
      lappend macros $master
    } elseif {$master eq "rdo_channel"} {
      incr partitions
    }
  }
  read_kit_liberty $macros [list $corner]
  set libraries [library_names $macros $corner]
  if {$partitions} {
    set views [expr {[info exists ::env(FLAT_VIEWS)] ? $::env(FLAT_VIEWS) : "$repo_root/build/rdo_channel"}]
    read_liberty $views/rdo_channel_$corner.lib
    lappend libraries rdo_channel_$corner
  }
  read_sdc -mode func $repo_root/constraints/$level.func.sdc
  define_scene $corner -mode func -liberty $libraries
  set_scene_rc $corner $corner

  if {$corner eq [lindex $::prepared_corners 0]} {
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $work/$level.v
  }
  set spef [spef_file $level $corner]
  if {$spef eq "$work/${level}_$corner.spef"} {
    estimate_parasitics -placement -spef_file $spef
    puts "NOTE $level $corner parasitics estimated from placement"
  } elseif {[file readable $spef]} {
    puts "NOTE $level $corner parasitics from $spef"
  } else {
    result 0 "parasitics $level $corner" "cannot read $spef"
  }
  puts "prepared $level $corner"
  exit
}

# FLAT DESIGN
# The top's netlist and the channel's are linked into one hierarchy, and
# each copy of the channel gets the channel's parasitics under its instance.
set mode $first
set corner $second
set netlists [list $work/rdo_channel.v $work/rdo_top.v]
set macros {}
foreach netlist $netlists {
  set file [open $netlist]
  foreach macro [regexp -all -inline {RM_IHPSG13_\w+} [read $file]] {
    if {$macro ni $macros} {
      lappend macros $macro
    }
  }
  close $file
}
read_kit_liberty $macros [list $corner]
foreach netlist $netlists {
  read_verilog $netlist
}
link_design rdo_top

# The SDC reads clock arrivals for its port budgets, so the parasitics come
# first. A load set by the SDC needs the top's SPEF read again afterwards.
read_spef [spef_file rdo_top $corner]
foreach channel $channels {
  read_spef -path $channel [spef_file rdo_channel $corner]
}
read_spef $work/boundary_$corner.spef
set ::clock_tree_built 1
read_sdc $repo_root/constraints/rdo_top.$mode.sdc
set_propagated_clock [all_clocks]
read_spef [spef_file rdo_top $corner]
read_spef $work/boundary_$corner.spef

# CHANNEL CROSSINGS
# The top's constraints see the channel through its timing view, which has no
# path between a lane clock and clk_core. Flat, the lane FIFO's crossings
# appear and take the bound of the channel's own constraints.
if {$mode eq "func"} {
  foreach lane {0 1 2 3} {
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks clk_core]
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks lane_clk$lane]
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks lane_clk$lane]
  }
}

with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "NOTE $mode $corner flat: [llength [get_cells -hierarchical *]] instances, clocks propagated,\
  $unannotated drivers without parasitics and $partial with part of them"

if {$action eq "load"} {
  return
}

# DRIVERS WITHOUT PARASITICS
# Each one is listed with its class in a report. Outputs with no load and tie
# cells may lack parasitics (the top's clock tree dummy loads have no net). A
# driver of a timed net fails, since its delay would come from pin
# capacitance alone.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set drivers {}
set unparsed {}
set expected 0
set headers 0
set annotation_kind none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set annotation_kind none
    incr expected $count
    incr headers
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set annotation_kind partial
    incr expected $count
    incr headers
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend unparsed $line
    } else {
      lappend drivers [list $pin $annotation_kind]
    }
  } elseif {![regexp {^(  \S+)?$} $line]} {
    lappend unparsed $line
  }
}
set listed [expr {$headers == 2 && [llength $drivers] == $expected && ![llength $unparsed]}]
if {!$listed} {
  result 0 "parasitics $mode $corner" "report_parasitic_annotation gave $headers of 2 counts and listed\
    [llength $drivers] drivers of $expected, unread lines: [lrange $unparsed 0 4]"
}

set classes [dict create "no load" {} tie {} untimed {} timed {}]
set report_path $work/parasitics_${mode}_$corner.rpt
set report [open $report_path w]
puts $report [format "%-8s %-11s %-60s %-20s %-40s %6s %6s  %s" class parasitics driver cell net loads timed "first timed loads"]
foreach driver $drivers {
  lassign $driver pin annotation_kind
  lassign [driver_class $pin] class loads timed
  set net [sta::Pin_net $pin]
  set term [sta::Pin_term $pin]
  if {$net eq "NULL" && $term ne "NULL"} {
    set net [$term net]
  }
  set net_name [expr {$net eq "NULL" ? "-" : [get_full_name [$net highest_connected_net]]}]
  set cell [get_property [sta::Pin_instance $pin] ref_name]
  set name [get_full_name $pin]
  dict lappend classes $class [list $name $cell $net_name]
  set timed_names [lmap load [lrange $timed 0 2] {get_full_name $load}]
  if {[llength $timed] > 3} {
    lappend timed_names "[expr {[llength $timed] - 3}] more"
  }
  puts $report [format "%-8s %-11s %-60s %-20s %-40s %6d %6d  %s" [string map {" " _} $class] $annotation_kind \
    $name $cell $net_name [llength $loads] [llength $timed] [join $timed_names ", "]]
}
close $report

# Names are grouped with their digits wildcarded (clkload*/Y).
set summary {}
foreach {class label} {"no load" "with no load" tie "tie cells" untimed "with untimed loads"} {
  set groups [dict create]
  foreach entry [dict get $classes $class] {
    dict incr groups [regsub -all {\d+} [lindex $entry 0] *]
  }
  set names [lmap {group count} $groups {expr {"$group $count"}}]
  lappend summary "[llength [dict get $classes $class]] $label[expr {[llength $names] ? " ([join $names ", "])" : ""}]"
}
puts "NOTE parasitics $mode $corner: [llength $drivers] drivers without parasitics or with part of them,\
  [join $summary ", "], [llength [dict get $classes timed]] timed, listed in $report_path"
set timed_drivers [dict get $classes timed]
foreach entry [lrange $timed_drivers 0 19] {
  lassign $entry name cell net_name
  puts "NOTE parasitics $mode $corner: timed driver $name ($cell) on net $net_name"
}
if {[llength $timed_drivers] > 20} {
  puts "NOTE parasitics $mode $corner: [expr {[llength $timed_drivers] - 20}] more timed drivers in $report_path"
}
if {[llength $timed_drivers]} {
  lassign [lindex $timed_drivers 0] name cell net_name
  result 0 "parasitics $mode $corner" "timed drivers without parasitics: [llength $timed_drivers], the first $name on net $net_name"
} elseif {$listed} {
  result 1 "parasitics $mode $corner" "no timed driver without parasitics ($expected without or with part of them, none timed)"
}

# WORST SLACK PER CLOCK
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path_end endpoint_clock]
    set clock_name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $clock_name] || $slack < [lindex [dict get $worst $clock_name] 0]} {
      dict set worst $clock_name [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  set clock_names [lmap clock [all_clocks] {get_name $clock}]
  foreach clock_name [lsort -unique [concat $clock_names [dict keys $worst]]] {
    if {![dict exists $worst $clock_name]} {
      puts "NOTE $check $clock_name $mode $corner: no path ends on this clock"
      continue
    }
    lassign [dict get $worst $clock_name] slack start end
    result [expr {$slack >= 0.0}] "$check $clock_name $mode $corner" \
      [format "%.3f ns worst slack (limit 0), %s to %s" $slack $start $end]
  }
}
puts "timed $mode $corner"

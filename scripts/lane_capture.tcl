set repo_root [file normalize [file dirname [info script]]/..]
set script [file normalize [info script]]
set session_limit [expr {[info exists ::env(LANE_SECONDS)] ? $::env(LANE_SECONDS) : 1800}]
set spread_limit 0.6                   ;# the specification's, at every corner
set corners {slow typ fast}

proc result {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
}

# ONE SESSION PER CORNER
# The channel is timed from its own ports on its database. The top is timed
# flat, since the lanes cross the top's spine before they reach the capture
# flops in the channels, so its sessions load the design through the flat
# timing script.
if {![info exists ::env(LANE_CORNER)]} {
  set passed 0
  set failed 0
  set level [expr {[info exists ::env(LANE_LEVEL)] ? $::env(LANE_LEVEL) : ""}]
  set inputs {}
  switch $level {
    rdo_channel { set inputs LANE_DB }
    rdo_top { set inputs {FLAT_TOP_DB FLAT_CHANNEL_DB} }
    default {
      result 0 inputs "LANE_LEVEL must be rdo_channel or rdo_top"
      incr failed
    }
  }
  foreach variable $inputs {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      result 0 inputs "$variable is not set or not readable"
      incr failed
    }
  }
  if {$failed} {
    puts "lane_capture: 0 passed, $failed failed"
    exit 1
  }

  set work [expr {[info exists ::env(LANE_WORK)] ? $::env(LANE_WORK) : "$repo_root/build/own/lane_capture/$level"}]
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
    if {$status} {
      result 0 prepare "the flat design was not prepared within $session_limit s, see $log"
      puts "lane_capture: 0 passed, 1 failed"
      exit 1
    }
  } else {
    set tool openroad
    file copy -force $::env(LANE_DB) $work/rdo_channel.odb
    puts "NOTE rdo_channel from $::env(LANE_DB)"
  }

  set table [open $work/lane_capture.rpt w]
  puts $table "Lane capture of $level: setup and hold slack of each bit against the pin window, and its"
  puts $table "data arrival at D less the lane clock's arrival at CLK (offset), in ns.\n"
  puts $table [format "%-5s %-16s %-44s %13s  %12s  %19s  %12s" corner bit flop setup hold "offset rise" fall]
  foreach corner $corners {
    set log $work/$corner.log
    set status [catch {
      exec timeout $session_limit env LANE_CORNER=$corner LANE_LEVEL=$level LANE_WORK=$work \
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
      } elseif {[regexp {^BIT (.*)$} $line -> row]} {
        puts $table $row
      }
    }
    if {$status || [lsearch -exact $lines "measured $corner"] < 0} {
      result 0 "session $corner" "$tool did not finish within $session_limit s, see $log"
      incr failed
    }
  }
  close $table
  puts "NOTE bits of every lane and corner in $work/lane_capture.rpt"
  puts "lane_capture: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# DESIGN, CONSTRAINTS AND PARASITICS
set corner $::env(LANE_CORNER)
set level $::env(LANE_LEVEL)
set work $::env(LANE_WORK)
if {$level eq "rdo_top"} {
  set ::env(FLAT_STEP) load,func,$corner
  source $repo_root/scripts/flat_timing.tcl
  set lanes {0 1 2 3}
} else {
  source $repo_root/flow/common/platform.tcl
  read_db $work/rdo_channel.odb
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master] && $master ni $macros} {
      lappend macros $master
    }
  }
  read_kit_liberty $macros [list $corner]
  set ::clock_tree_built 1
  read_sdc -mode func $repo_root/constraints/rdo_channel.func.sdc
  define_scene func_$corner -mode func -liberty [library_names $macros $corner]
  set_scene_rc func_$corner $corner
  if {[info exists ::env(LANE_SPEF)]} {
    set spef [string map [list CORNER [dict get $corner_cells $corner]] $::env(LANE_SPEF)]
    read_spef $spef
    puts "NOTE $corner parasitics from $spef"
  } else {
    estimate_parasitics -placement
    puts "NOTE $corner parasitics estimated from placement"
  }
  set lanes {""}
}
puts "NOTE $corner window from constraints/$level.func.sdc"

# CAPTURE FLOPS
# Each lane bit must reach exactly one register, its capture flop.
set bits [dict create]
foreach lane $lanes {
  set ports {}
  for {set index 0} {$index < 12} {incr index} {
    lappend ports "lane_data$lane\[$index\]"
  }
  lappend ports lane_frame$lane
  foreach port $ports {
    # Antenna diodes on the way count as endpoints of the fanout, so only
    # pins of clocked cells are kept.
    set endpoints {}
    foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only] {
      foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $cell_pin name] eq "CLK"} {
          lappend endpoints $pin
          break
        }
      }
    }
    if {[llength $endpoints] != 1} {
      result 0 "capture lane$lane $corner" "$port reaches [llength $endpoints] registers"
      continue
    }
    set data_pin [lindex $endpoints 0]
    set clock_pin ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $data_pin]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set clock_pin $pin
      }
    }
    if {$clock_pin eq ""} {
      result 0 "capture lane$lane $corner" "[get_full_name $data_pin] has no CLK pin"
      continue
    }
    dict set bits $lane $port [list $data_pin $clock_pin]
  }
}

# MARGINS
# Setup and hold slack of each bit against the pin window, with the SDC's
# derates.
set margins [dict create]
dict for {lane ports} $bits {
  dict for {port pins} $ports {
    set data_pin [lindex $pins 0]
    dict set margins $port [list [get_property $data_pin slack_max] [get_property $data_pin slack_min]]
  }
}

# ARRIVAL SPREAD
# Data arrival at D less the lane clock's arrival at CLK, for a rising and a
# falling bit. Derates are removed, so that the spread is that of the wires
# and buffers alone.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}
dict for {lane ports} $bits {
  set offsets {}
  set setup_worst {}
  set hold_worst {}
  dict for {port pins} $ports {
    lassign $pins data_pin clock_pin
    set clock [get_property $clock_pin arrival_max_rise]
    set rise [expr {[get_property $data_pin arrival_max_rise] - $clock}]
    set fall [expr {[get_property $data_pin arrival_max_fall] - $clock}]
    lappend offsets [list $rise $port] [list $fall $port]
    lassign [dict get $margins $port] setup hold
    if {$setup_worst eq "" || $setup < [lindex $setup_worst 0]} {
      set setup_worst [list $setup $port]
    }
    if {$hold_worst eq "" || $hold < [lindex $hold_worst 0]} {
      set hold_worst [list $hold $port]
    }
    puts [format "BIT %-5s %-16s %-44s %13.3f  %12.3f  %19.3f  %12.3f" \
      $corner $port [get_full_name [get_cells -of_objects $data_pin]] $setup $hold $rise $fall]
  }
  set offsets [lsort -real -index 0 $offsets]
  lassign [lindex $offsets 0] early early_port
  lassign [lindex $offsets end] late late_port
  set spread [expr {$late - $early}]
  result [expr {$spread <= $spread_limit && [dict size $ports] == 13}] "spread lane$lane $corner" \
    [format "%.3f ns over %d bits, %.3f at %s to %.3f at %s (limit %.1f ns)" \
      $spread [dict size $ports] $early $early_port $late $late_port $spread_limit]
  lassign $setup_worst setup setup_port
  result [expr {$setup >= 0.0}] "setup lane$lane $corner" [format "%.3f ns at %s (limit 0)" $setup $setup_port]
  lassign $hold_worst hold hold_port
  result [expr {$hold >= 0.0}] "hold lane$lane $corner" [format "%.3f ns at %s (limit 0)" $hold $hold_port]
}
puts "measured $corner"

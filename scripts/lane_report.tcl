set repo_root [file normalize [file dirname [info script]]/..]
set script [file normalize [info script]]
set session_limit [expr {[info exists ::env(LANE_SECONDS)] ? $::env(LANE_SECONDS) : 1800}]
set corners {slow typ fast}
set lanes {0 1 2 3}

# The specification's limits
set spread_limit 0.6
set insertion_limit 4.6

proc result {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# DRIVER
# The lanes cross the top's spine before they reach their capture flops in
# the channels, so they are timed flat. The flat timing script writes both
# netlists and the joined parasitics once, then each corner is timed in an
# sta session of its own, since OpenSTA merges every scene that is loaded.
if {![info exists ::env(LANE_REPORT_CORNER)]} {
  set build [setting LANE_BUILD $repo_root/build]
  set top_db [setting LANE_TOP_DB $build/rdo_top/6_final.odb]
  set channel_db [setting LANE_CHANNEL_DB $build/rdo_channel/6_final.odb]
  set views [setting LANE_VIEWS $build/rdo_channel]
  set top_spef [setting LANE_TOP_SPEF $build/signoff/rdo_top/parasitics/CORNER.spef]
  set channel_spef [setting LANE_CHANNEL_SPEF $build/signoff/rdo_channel/parasitics/CORNER.spef]
  set output [setting LANE_REPORT $repo_root/runs/rdo_lane_capture.rpt]
  set work [setting LANE_WORK $repo_root/build/handoff/lane_report]
  set commit [setting LANE_COMMIT unknown]
  set run [setting LANE_RUN unknown]
  source $repo_root/flow/common/platform.tcl

  # INPUTS
  set inputs [list $top_db $channel_db]
  foreach corner $corners {
    set suffix [dict get $corner_cells $corner]
    lappend inputs [string map [list CORNER $suffix] $top_spef] [string map [list CORNER $suffix] $channel_spef] \
      $views/rdo_channel_$corner.lib
  }
  set missing 0
  foreach path $inputs {
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
      result 0 inputs "cannot read $path"
      incr missing
    }
  }
  if {$missing} {
    puts "lane_report: 0 passed, $missing failed, no report written"
    exit 1
  }

  file delete -force $work
  file mkdir $work
  set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
  array set ::env [list FLAT_TOP_DB $top_db FLAT_CHANNEL_DB $channel_db FLAT_TOP_SPEF $top_spef \
    FLAT_CHANNEL_SPEF $channel_spef FLAT_VIEWS $views FLAT_WORK $work/flat]
  set log $work/prepare.log
  set status [catch {
    exec timeout $session_limit env FLAT_STEP=prepare openroad -no_init -no_splash -threads $threads -exit \
      $repo_root/scripts/flat_timing.tcl > $log 2>@1
  }]
  if {$status} {
    result 0 prepare "the flat netlists and parasitics were not written, see $log"
    puts "lane_report: 0 passed, 1 failed, no report written"
    exit 1
  }

  # MEASUREMENTS
  # Each session prints one BIT line per lane bit and one CLOCK line per lane.
  # A line with either tag that does not parse fails the report.
  set bit_pattern {^BIT (\S+) ([0-3]) (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$}
  set clock_pattern {^CLOCK (\S+) ([0-3]) (-?[0-9.]+) (\S+) (-?[0-9.]+) (\S+)$}
  set problems {}
  set bits [dict create]
  set clocks [dict create]
  foreach corner $corners {
    set log $work/$corner.log
    set status [catch {
      exec timeout $session_limit env LANE_REPORT_CORNER=$corner sta -no_init -no_splash -threads $threads \
        -exit $script > $log 2>@1
    }]
    set file [open $log]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
      if {[regexp {^(PASS|FAIL|NOTE) } $line]} {
        puts $line
        if {[string match FAIL* $line]} {
          lappend problems "$corner: [string range $line 5 end]"
        }
      } elseif {[string match BIT* $line]} {
        if {![regexp $bit_pattern $line -> row_corner lane port flop rise fall setup hold] || $row_corner ne $corner} {
          lappend problems "$corner: unparsed line '$line'"
          continue
        }
        dict set bits $corner $lane $port [list $flop $rise $fall $setup $hold]
      } elseif {[string match CLOCK* $line]} {
        if {![regexp $clock_pattern $line -> row_corner lane early early_flop late late_flop] || $row_corner ne $corner} {
          lappend problems "$corner: unparsed line '$line'"
          continue
        }
        dict set clocks $corner $lane [list $early $early_flop $late $late_flop]
      }
    }
    if {$status || [lsearch -exact $lines "measured $corner"] < 0} {
      lappend problems "$corner: sta did not finish within $session_limit s, see $log"
    }
    foreach lane $lanes {
      set count [expr {[dict exists $bits $corner $lane] ? [dict size [dict get $bits $corner $lane]] : 0}]
      if {$count != 13} {
        lappend problems "$corner: lane $lane has $count of its 13 bits"
      }
      if {![dict exists $clocks $corner $lane]} {
        lappend problems "$corner: no lane clock insertion for lane $lane"
      }
    }
  }
  if {[llength $problems]} {
    foreach problem $problems {
      result 0 measure $problem
    }
    puts "lane_report: 0 passed, [llength $problems] failed, no report written"
    exit 1
  }

  # REPORT
  set passed 0
  set failed 0
  set text {}
  lappend text "Generated by scripts/lane_report.tcl (make lane-report) at commit $commit from $run."
  lappend text ""
  lappend text "Databases: $top_db and $channel_db"
  lappend text "Parasitics: $top_spef and $channel_spef (CORNER is the kit's corner name)"
  lappend text "Channel views: $views/rdo_channel_CORNER.lib, for the link of the top's netlist"
  lappend text "Constraints: constraints/rdo_top.func.sdc, functional mode, input window 1.6 ns min and 4.4 ns max"
  lappend text ""
  lappend text "Timed flat: the top's netlist with four copies of the channel's, each level with its own"
  lappend text "extracted parasitics, nets across a channel's edge joined. Times are in ns. Arrival is the"
  lappend text "data arrival at the capture flop's D less the lane clock's arrival at its CLK, for a rising"
  lappend text "and a falling bit, without derates. Setup and hold are the slacks at D with the SDC's"
  lappend text "derates and uncertainty. Insertion is from the lane clock pin to the capture flops' CLK."
  lappend text ""
  lappend text "SUMMARY"
  lappend text [format "%-5s %-4s %7s  %-16s %-16s %7s  %-16s %7s  %-16s %9s  %s" \
    corner lane spread "first bit" "last bit" setup "at bit" hold "at bit" insertion verdict]
  set details {}
  foreach corner $corners {
    foreach lane $lanes {
      set offsets {}
      set setup_worst {}
      set hold_worst {}
      dict for {port row} [dict get $bits $corner $lane] {
        lassign $row flop rise fall setup hold
        lappend offsets [list $rise $port] [list $fall $port]
        if {$setup_worst eq "" || $setup < [lindex $setup_worst 0]} {
          set setup_worst [list $setup $port]
        }
        if {$hold_worst eq "" || $hold < [lindex $hold_worst 0]} {
          set hold_worst [list $hold $port]
        }
        lappend details [format "%-5s %-4s %-16s %-42s %8.3f %8.3f %8.3f %8.3f" \
          $corner $lane $port $flop $rise $fall $setup $hold]
      }
      set offsets [lsort -real -index 0 $offsets]
      lassign [lindex $offsets 0] early early_port
      lassign [lindex $offsets end] late late_port
      set spread [expr {$late - $early}]
      lassign $setup_worst setup setup_port
      lassign $hold_worst hold hold_port
      lassign [dict get $clocks $corner $lane] first first_flop insertion last_flop
      set misses {}
      if {$spread > $spread_limit} {
        lappend misses spread
      }
      if {$setup < 0.0} {
        lappend misses setup
      }
      if {$hold < 0.0} {
        lappend misses hold
      }
      if {$insertion > $insertion_limit} {
        lappend misses insertion
      }
      set verdict [expr {[llength $misses] ? "missed: [join $misses {, }]" : "met"}]
      lappend text [format "%-5s %-4s %7.3f  %-16s %-16s %7.3f  %-16s %7.3f  %-16s %9.3f  %s" \
        $corner $lane $spread $early_port $late_port $setup $setup_port $hold $hold_port $insertion $verdict]
      set item "lane$lane $corner"
      result [expr {![llength $misses]}] $item [format \
        "spread %.3f ns (%.3f at %s to %.3f at %s), setup %.3f at %s, hold %.3f at %s, insertion %.3f to %.3f" \
        $spread $early $early_port $late $late_port $setup $setup_port $hold $hold_port $first $insertion]
      incr [expr {[llength $misses] ? "failed" : "passed"}]
    }
  }
  lappend text ""
  lappend text "Limits: spread at most $spread_limit ns, setup and hold slack at least 0, insertion at most"
  lappend text "$insertion_limit ns, at every corner. Insertion here is the latest capture flop."
  lappend text ""
  lappend text "LANE CLOCK INSERTION"
  lappend text [format "%-5s %-4s %9s  %-42s %9s  %s" corner lane earliest flop latest flop]
  foreach corner $corners {
    foreach lane $lanes {
      lassign [dict get $clocks $corner $lane] first first_flop insertion last_flop
      lappend text [format "%-5s %-4s %9.3f  %-42s %9.3f  %s" $corner $lane $first $first_flop $insertion $last_flop]
    }
  }
  lappend text ""
  lappend text "BITS"
  lappend text [format "%-5s %-4s %-16s %-42s %8s %8s %8s %8s" corner lane bit "capture flop" rise fall setup hold]
  lappend text {*}$details

  set file [open $output.tmp w]
  puts $file [join $text "\n"]
  close $file
  file rename -force $output.tmp $output
  puts "NOTE report written to $output"
  puts "lane_report: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# ONE CORNER, FLAT
set corner $::env(LANE_REPORT_CORNER)
set ::env(FLAT_STEP) load,func,$corner
source $repo_root/scripts/flat_timing.tcl

# CAPTURE FLOPS
# Each lane bit must reach exactly one clocked cell. Antenna diodes on the way
# are endpoints of the fanout too, so only cells with a CLK pin count.
set bits [dict create]
foreach lane $lanes {
  set ports {}
  for {set index 0} {$index < 12} {incr index} {
    lappend ports "lane_data$lane\[$index\]"
  }
  lappend ports lane_frame$lane
  foreach port $ports {
    set endpoints {}
    foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only] {
      set clock_pin ""
      foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
          set clock_pin $cell_pin
        }
      }
      if {$clock_pin ne ""} {
        lappend endpoints [list $pin $clock_pin]
      }
    }
    if {[llength $endpoints] != 1} {
      result 0 "capture lane$lane $corner" "$port reaches [llength $endpoints] clocked cells"
      continue
    }
    dict set bits $lane $port [lindex $endpoints 0]
  }
}

# MARGINS
# Slack at D against the pin window, with the SDC's derates and uncertainty.
set margins [dict create]
dict for {lane ports} $bits {
  dict for {port pins} $ports {
    set data_pin [lindex $pins 0]
    dict set margins $port [list [get_property $data_pin slack_max] [get_property $data_pin slack_min]]
  }
}

# ARRIVALS AND INSERTION
# Derates are removed, so that arrivals and insertion are those of the wires
# and cells alone. Insertion counts from the clock pin's own arrival, so the
# SDC's driving cell adds nothing.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}
dict for {lane ports} $bits {
  set origin [get_property [sta::get_port_pin [get_ports lane_clk$lane]] arrival_max_rise]
  set first {}
  set last {}
  dict for {port pins} $ports {
    lassign $pins data_pin clock_pin
    set clock [get_property $clock_pin arrival_max_rise]
    set rise [expr {[get_property $data_pin arrival_max_rise] - $clock}]
    set fall [expr {[get_property $data_pin arrival_max_fall] - $clock}]
    lassign [dict get $margins $port] setup hold
    set flop [get_full_name [get_cells -of_objects $data_pin]]
    puts [format "BIT %s %s %s %s %.3f %.3f %.3f %.3f" $corner $lane $port $flop $rise $fall $setup $hold]
    set insertion [expr {$clock - $origin}]
    if {$first eq "" || $insertion < [lindex $first 0]} {
      set first [list $insertion $flop]
    }
    if {$last eq "" || $insertion > [lindex $last 0]} {
      set last [list $insertion $flop]
    }
  }
  puts [format "CLOCK %s %s %.3f %s %.3f %s" $corner $lane {*}$first {*}$last]
}
puts "measured $corner"

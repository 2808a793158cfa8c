# USEFUL SKEW AT CLOCK GATES
# The extracted tree clocks some gated register groups up to 0.3 ns before the
# registers that feed them. A group whose inputs miss setup while its outputs
# and its hold have room gets buffers ahead of its clock gate, which clock the
# gate and the whole group later. The gate keeps its place in front of the
# group, so its enable is timed as before. Hold is judged on the functional
# inputs only, since hold repair follows and mends the scan inputs cheaply.
set skew_buffer sg13g2_buf_4
set skew_setup_margin 0.05             ;# ns past the worst input's miss
set skew_output_margin 0.10            ;# ns left to the group's outputs
set skew_hold_margin 0.05              ;# ns left to hold into the group
set skew_max_buffers 6
set skew_channel_budget 0.60           ;# ns of clk_core spread kept inside the channel

proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set registers [concat $registers [gated_registers [[$inst findITerm X] getNet]]]
    } elseif {[string match sg13g2_*df* $master]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc sta_pin {inst pin} {
  set name [string map {"\\" ""} [$inst getName]]
  return [get_pins -quiet "[string map {"\[" "\\\[" "\]" "\\\]"} $name]/$pin"]
}

proc worst_slack {registers pin property} {
  set worst 1e9
  foreach register $registers {
    set sta_pin [sta_pin $register $pin]
    if {$sta_pin eq ""} {
      continue
    }
    set slack [get_property $sta_pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The clock report holds clk_core skew over both levels to 0.8 ns, so no
# group is moved past the channel's earliest register by more than the
# channel's share of it.
set earliest 1e9
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival < $earliest} {
    set earliest $arrival
  }
}

proc latest_arrival {registers} {
  set latest -1e9
  foreach register $registers {
    set arrival [get_property [sta_pin $register CLK] arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set skew_design [ord::get_db_block]
set skew_dbu [$skew_design getDbUnitsPerMicron]
set skewed 0
set skew_buffers 0
foreach gate [$skew_design getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set registers [gated_registers [[$gate findITerm GCLK] getNet]]
  if {![llength $registers]} {
    continue
  }
  set setup_in [worst_slack $registers D slack_max]
  if {$setup_in >= 0} {
    continue
  }
  set setup_out [worst_slack $registers Q slack_max]
  set hold_in [worst_slack $registers D slack_min]
  set room [expr {$earliest + $skew_channel_budget - [latest_arrival $registers]}]
  set wanted [expr {min(-$setup_in + $skew_setup_margin, $setup_out - $skew_output_margin,
                        $hold_in - $skew_hold_margin, $room)}]
  if {$wanted < 0.05} {
    utl::info FLW 77 [format "%s: inputs %.3f, outputs %.3f, hold %.3f, room %.3f ns; left" \
      [$gate getName] $setup_in $setup_out $hold_in $room]
    continue
  }

  set clock_pin [sta_pin $gate CLK]
  set start [get_property $clock_pin arrival_max_rise]
  lassign [$gate getLocation] x y
  set name [string map {"\\" "" "\[" "_" "\]" "_" "." "_"} [$gate getName]]
  set count 0
  set shift 0.0
  # A buffer goes in only while the group stays within the wanted shift, so
  # the step of one buffer is estimated from those already in.
  set step 0.13
  while {$count < $skew_max_buffers && $shift + $step <= $wanted} {
    incr count
    insert_buffer -load_pins [list $clock_pin] -buffer_cell $skew_buffer \
      -buffer_name ${name}_skew$count -net_name ${name}_skew$count \
      -location [list [expr {double($x) / $skew_dbu}] [expr {double($y) / $skew_dbu + 3.78 * $count}]]
    set shift [expr {[get_property $clock_pin arrival_max_rise] - $start}]
    set step [expr {$shift / $count}]
  }
  if {!$count} {
    continue
  }
  incr skewed
  incr skew_buffers $count
  utl::info FLW 75 [format "%s: inputs %.3f, outputs %.3f, hold %.3f ns; %d buffers, %.3f ns later" \
    [$gate getName] $setup_in $setup_out $hold_in $count $shift]
}
utl::info FLW 76 "$skewed clock gates clocked later by $skew_buffers buffers"

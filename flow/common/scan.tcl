# SCAN FLOPS
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 10 "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

proc connect_scan_enable {port} {
  set net [port_net $port]
  set count 0
  foreach flop [scan_flops] {
    [$flop findITerm SCE] connect $net
    incr count
  }
  utl::info FLW 11 "$count scan flops enabled from $port"
}

# Follows a clock pin back through buffers and clock gates. A flop behind the
# lane clock mux belongs to the lane domain, whatever the mux selects.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    switch -glob $master {
      sg13g2_mux2* { return lane }
      sg13g2_*lgcp* { set net [[[$driver getInst] findITerm CLK] getNet] }
      sg13g2_buf* { set net [[[$driver getInst] findITerm A] getNet] }
      default { break }
    }
  }
  utl::error FLW 12 "clock of [$flop getName] not traced to a port or the lane clock mux"
}

# Rows of flops in bands, taken east and west in turn.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain that ended on a synchronizer's first stage would hand a possibly
# metastable bit to the scan output, so such a flop is moved up the chain.
proc keep_synchronizer_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index > 0 && [string match *first_stage* [[lindex $chain $index] getName]]} {
    incr index -1
  }
  if {$index != $last} {
    set flop [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

proc link_chain {chain index} {
  set block [ord::get_db_block]
  # The chain starts behind an input buffer: the one that buffer_ports gave
  # the port, or a new one where the port had no load before stitching.
  set input [port_net scan_in\[$index\]]
  set buffered NULL
  foreach iterm [$input getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set buffered [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$buffered eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_chain_input_$index]
    $buffer setLocation {*}[[lindex $chain 0] getLocation]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block scan_chain_start_$index]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $buffered
  }
  [[lindex $chain 0] findITerm SCD] connect $buffered
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [[lindex $chain [expr {$position - 1}]] findITerm Q]
    [[lindex $chain $position] findITerm SCD] connect [$previous getNet]
  }

  # The RTL ties the scan output low until the chain exists, and the tie net
  # may be shared, so the port moves to a net of its own.
  set port [$block findBTerm scan_out\[$index\]]
  set tied [$port getNet]
  $port disconnect
  set output [odb::dbNet_create $block scan_chain_end_$index]
  $port connect $output
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }

  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_chain_driver_$index]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$last findITerm Q] getNet]
  [$buffer findITerm X] connect $output
}

# One chain for the lane domain and the rest of the scan inputs share the
# core domain, each a contiguous stretch of the serpentine.
proc stitch_scan_chains {core_chains band} {
  set lane {}
  set core {}
  foreach flop [scan_flops] {
    if {[clock_domain $flop] eq "clk_core"} {
      lappend core $flop
    } else {
      lappend lane $flop
    }
  }
  if {![llength $lane] || [llength $core] < $core_chains} {
    utl::error FLW 13 "[llength $lane] lane and [llength $core] core scan flops"
  }

  set chains [list [serpentine $lane $band]]
  set ordered [serpentine $core $band]
  set length [expr {([llength $ordered] + $core_chains - 1) / $core_chains}]
  for {set first 0} {$first < [llength $ordered]} {incr first $length} {
    lappend chains [lrange $ordered $first [expr {$first + $length - 1}]]
  }

  set report {}
  set index 0
  foreach chain $chains {
    set chain [keep_synchronizer_off_end $chain]
    link_chain $chain $index
    lappend report "chain $index: [llength $chain] flops, last [[lindex $chain end] getName]"
    incr index
  }
  return $report
}

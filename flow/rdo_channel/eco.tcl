# ECO ON THE ROUTED CHANNEL
# Sourced by the finish stage on the routed database, with parasitics
# extracted from its wires. Electrical, setup and hold repair run on those
# parasitics; only new and resized cells may move, and the router rebuilds the
# wires of every net whose pins changed or moved. Antennas that the detailed
# router brought back are repaired on the way.
set design [ord::get_db_block]

# SETTINGS
# The ECO reads the extraction with sign-off's capacitance scale, so the
# slew, capacitance and hold margins cover only what its own reroute changes:
# detours of the rebuilt nets and the next round's extraction. The setup
# margin also covers the kit's Liberty, which flat timing reads and which is
# 1 to 4% slower a stage than the platform's.
set eco_slew_margin 10
set eco_cap_margin 20                   ;# percent
set eco_hold_margin 0.03                ;# ns
set eco_setup_margin 0.25               ;# ns

# Pins and places of every net's connections, to find what the ECO touched.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

remove_fillers
set before [net_signatures]
set masters_before [cell_masters]

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
global_route -start_incremental

# REPAIR
# A full round moves clock gates, strengthens drivers, and repairs
# electrical limits, setup and hold. The last round sizes cells and swaps
# pins for setup and adds hold buffers only, so that the rest of the
# netlist and its wires stand as the previous round left them: a fourth full
# round on channel-route-7 rebuffered 65 nets, undid hold buffers at the NCO
# tables (-0.218 ns at fast) and moved setup to -0.334 ns.
set eco_scope [expr {[info exists ::env(ECO_SCOPE)] ? $::env(ECO_SCOPE) : "full"}]
if {$eco_scope eq "sizing"} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -match_cell_footprint \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1 -match_cell_footprint
} elseif {$eco_scope eq "full"} {
  source $flow_root/$block/useful_skew.tcl

  # SRAM INPUT DRIVERS
  # An SRAM input allows 0.595 ns of slew at slow, and a net that runs from
  # one NCO table to the other behind a buf_1 read 1.11 ns at sign-off while
  # repair_design, on the extraction here, left it. Every driver of an SRAM
  # data or address input gets at least four times the unit strength.
  set strengthened 0
  foreach inst [$design getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
          [string match *CLK* [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        if {[regexp {^(sg13g2_(?:buf|inv)_)[12]$} [[$cell getMaster] getName] -> stem] && ![$cell isDoNotTouch]} {
          $cell swapMaster [[ord::get_db] findMaster ${stem}4]
          incr strengthened
        }
      }
    }
  }
  utl::info FLW 73 "$strengthened SRAM input drivers sized to strength 4"

  # CLOCK FANOUT
  # Liberty's fanout limit of 8 holds on clock nets too, and the tree builder
  # left a gated tree's first buffer with 16 loads. Such a buffer is cloned
  # beside itself and takes half of the loads, so both halves keep the latency.
  set cloned 0
  foreach inst [$design getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $loads]
    set clone [odb::dbInst_create $design [$inst getMaster] [$inst getName]_clone]
    $clone setLocation {*}[$inst getLocation]
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    set clone_net [odb::dbNet_create $design [$net getName]_clone]
    $clone_net setSigType CLOCK
    [$clone findITerm X] connect $clone_net
    foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr cloned
  }
  utl::info FLW 74 "$cloned clock buffers over 8 loads cloned"

  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -match_cell_footprint
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -match_cell_footprint
  remove_buffer_chains 4
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 -match_cell_footprint

  # Setup repair sizes cells up, and their larger inputs put drivers over
  # their capacitance limit again, so electrical repair has the last word.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -match_cell_footprint

  # repair_design cannot split an extracted net and leaves some drivers over
  # their limit. A single-strength driver (limit 300 fF) whose load reads over
  # 260 fF here takes the next strength of its footprint.
  set upsized 0
  foreach inst [$design getInsts] {
    if {![regexp {^(sg13g2_.*_)1$} [[$inst getMaster] getName] -> stem] || [$inst isDoNotTouch]} {
      continue
    }
    set master [[ord::get_db] findMaster ${stem}2]
    if {$master eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      tee -quiet -variable net_report [list report_net -digits 4 [[$iterm getNet] getName]]
      if {[regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $net_report -> load] && $load > 0.260} {
        $inst swapMaster $master
        incr upsized
        break
      }
    }
  }
  utl::info FLW 72 "$upsized single-strength drivers over 260 fF sized up"

  # Electrical repair above can rebuffer nets that hold repair padded, so
  # hold is repaired once more.
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1 -match_cell_footprint
} else {
  utl::error FLW 79 "ECO_SCOPE $eco_scope is neither full nor sizing"
}

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized
# cells move and the rest of the routing stands.
set locked {}
dict for {name master} [cell_masters] {
  set inst [$design findInst $name]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq $master &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
set unwired {}
foreach net [$design getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    lappend unwired $net
  }
}

# ANTENNAS
# Repaired on the new guides, before the wires are taken up, so that the
# diodes' nets are rerouted too. Diodes only, since a jumper on a routed net
# leaves wiring that the detailed router refuses (DRT-0310).
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only

# REROUTE
# Wires of every net whose pins changed or moved are taken up, and the
# router rebuilds them on the new guides.
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$design findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 70 "$rerouted nets rerouted by the ECO"

# The antenna check builds wires from the global routes of the nets that
# the incremental route left without one, and leaves them behind with a
# wire type that the detailed router refuses (DRT-0310). They go again.
set temporary 0
foreach net $unwired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr temporary
  }
}
utl::info FLW 71 "$temporary temporary wires taken up"

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1

# ANTENNAS AFTER THE ECO ROUTE
set rounds 0
while {[check_antennas] && $rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30 -diode_only
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $report_dir/6_eco_antennas.rpt

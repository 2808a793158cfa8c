source [file dirname [info script]]/../common/stage.tcl
source $flow_root/common/spef.tcl

# ROUTED DATABASE WITH ITS PARASITICS
# The last sizing round leaves its database and extraction. The timer reads
# that extraction with sign-off's scale, so its slew and capacitance checks
# name the pins that sign-off names.
set ::clock_tree_built 1
set fix_from $::env(FIX_FROM)
read_db $build_dir/$fix_from.odb
read_kit_liberty $macros {slow fast}
load_modes
set_dont_use $dont_use_cells
proc read_extracted {name} {
  global build_dir modes
  foreach mode $modes {
    foreach corner {slow fast} {
      read_corner_spef ${mode}_$corner $corner $build_dir/$name.spef
    }
  }
}
read_extracted $fix_from
reload_modes
report_stage $fix_from
set design [ord::get_db_block]

# Pins and places of every net's connections, to find what the fix touched.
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

# Output pins that the timer reports over their slew or capacitance limit.
proc limit_drivers {} {
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\w+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 89 "limit report names $name, which the database does not hold"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal] && [lsearch -exact $drivers $iterm] < 0} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

remove_fillers
set before [net_signatures]
set masters_before {}
foreach inst [$design getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
global_route -start_incremental

# DRIVERS OVER THEIR LIMITS
# The sizing rounds may leave a driver over its limit: a single-strength flop
# whose load grew, or a cell with no stronger size (o21ai_1) placed far from
# its one load, which read 3.55 ns of slew at sign-off. A driver with a
# stronger size of its footprint takes it. Any other gets a buf_4 beside it,
# which takes over the long wire and leaves the driver a short one.
set sized 0
set buffered 0
foreach iterm [limit_drivers] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set stronger NULL
  if {[regexp {^(sg13g2_.*_)([0-9]+)$} $master -> stem strength]} {
    foreach next {2 4 8} {
      if {$next > $strength} {
        set stronger [[ord::get_db] findMaster $stem$next]
        if {$stronger ne "NULL"} {
          break
        }
      }
    }
  }
  if {$stronger ne "NULL"} {
    $inst swapMaster $stronger
    utl::info FLW 80 "[$inst getName]: $master sized to [$stronger getName]"
    incr sized
    continue
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $design [[ord::get_db] findMaster sg13g2_buf_4] fix_buffer_$buffered]
  set buffered_net [odb::dbNet_create $design fix_net_$buffered]
  foreach load [$net getITerms] {
    if {$load ne $iterm && [$load isInputSignal]} {
      $load disconnect
      $load connect $buffered_net
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 81 "[$inst getName]/[[$iterm getMTerm] getName] ($master): [$net getName] taken over by a buf_4"
  incr buffered
}
utl::info FLW 82 "$sized drivers sized up, $buffered nets buffered"

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized
# cells move and the rest of the routing stands.
set locked {}
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] &&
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
global_route -end_incremental -congestion_report_file $report_dir/6_fix_congestion.rpt

# REROUTE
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
utl::info FLW 83 "$rerouted nets rerouted by the fix"
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $report_dir/6_fix_drc.rpt -verbose 1

set rounds 0
while {[check_antennas] && $rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30 -diode_only
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/6_fix_drc.rpt -verbose 1
  incr rounds
}

# FINAL DATABASE
global_connect
check_supplies
check_macros
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_extracted 6_final
reload_modes

# REPORTS
# The stage fails if a driver is still over its limit.
report_stage 6_final
report_clock_tree 6_final
report_utilization 6_final
check_antennas -report_file $report_dir/6_final_antennas.rpt
set left [llength [limit_drivers]]
if {$left > 0} {
  report_check_types -max_slew -max_capacitance -violators
  utl::error FLW 84 "$left drivers still over their slew or capacitance limit"
}

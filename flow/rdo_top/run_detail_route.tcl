source [file dirname [info script]]/../common/stage.tcl
source $flow_root/rdo_top/open.tcl

set ::clock_tree_built 1

# Each step runs in a session of its own (flow/rdo_top/detail_route.sh): a
# full search in a session that had routed before spent over an hour in one
# tile of its fourth pass, twice (top-route-13, and a copy of its database),
# while the same nets routed clean in minutes in a fresh one.
proc reroute_nets {nets iterations} {
  global report_dir
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $iterations -output_drc $report_dir/5_route_drc.rpt -verbose 1
}

proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 86 "router violation on net $name, which is not in the design"
      }
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $file
  return $nets
}

set step $::env(ROUTE_STEP)
switch $step {
  first {
    open_top_stage 5_1_grt
    set_dont_use $dont_use_cells

    # FILL
    filler_placement $fill_cells
    global_connect
    check_supplies

    # DETAILED ROUTE
    detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
    save_stage 5_route
  }
  diodes {
    # ANTENNAS ON THE ROUTED WIRES
    # Detailed routing can break a rule that held on the global routes.
    # Diodes only, since a jumper on a routed net leaves wiring that the
    # router refuses, and the fill comes out first to make room for them. The
    # nets that take a diode are routed again in three passes (iterations 0
    # to 2). The step exits with status 3 when no net breaks the rule.
    open_top_stage 5_route
    set_dont_use $dont_use_cells
    if {![check_antennas]} {
      exit 3
    }
    set design [ord::get_db_block]
    set before {}
    foreach inst [$design getInsts] {
      dict set before [$inst getName] 1
    }
    remove_fillers
    repair_antennas $antenna_cell -ratio_margin 30 -diode_only
    set diode_nets {}
    foreach inst [$design getInsts] {
      if {[dict exists $before [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $diode_nets $net] < 0} {
          lappend diode_nets $net
        }
      }
    }
    filler_placement $fill_cells
    global_connect
    utl::info FLW 84 "[llength $diode_nets] nets with new diodes rerouted"
    reroute_nets $diode_nets 2
    save_stage 5_route
  }
  violations {
    # VIOLATIONS LEFT
    # The nets of any router violation lose their wires and get the full
    # search.
    open_top_stage 5_route
    set_dont_use $dont_use_cells
    set left [violation_nets $report_dir/5_route_drc.rpt]
    if {[llength $left]} {
      utl::info FLW 85 "[llength $left] nets of router violations rerouted"
      reroute_nets $left 64
    }
    check_antennas -report_file $report_dir/5_route_antennas.rpt
    save_stage 5_route
  }
  default {
    utl::error FLW 87 "unknown ROUTE_STEP $step"
  }
}

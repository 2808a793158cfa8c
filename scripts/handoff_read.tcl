set repo_root [file normalize [file dirname [info script]]/..]
source $repo_root/flow/common/platform.tcl

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_OUT)/$level
set passed 0
set failed 0

proc result {passed item text} {
  incr ::[expr {$passed ? "passed" : "failed"}]
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
}

# Runs a command, and fails the item on an error or on a warning that the
# tool prints while it runs. OpenROAD's logger cannot be captured, so there
# only errors count.
proc try_read {item command} {
  if {$::env(HANDOFF_TOOL) eq "openroad"} {
    set status [catch {uplevel #0 $command} error]
    set messages ""
  } else {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} error]
    set messages [sta::redirect_string_end]
  }
  if {$status} {
    result 0 $item $error
    return 0
  }
  set warnings [regexp -all -inline -line {^\[?(?:WARNING|ERROR|Warning|Error).*$} $messages]
  if {[llength $warnings]} {
    result 0 $item "[llength $warnings] warnings, first: [lindex $warnings 0]"
    return 0
  }
  return 1
}

set macros {}
set netlist $folder/$level.v
if {[file readable $netlist]} {
  set file [open $netlist]
  foreach macro [regexp -all -inline {RM_IHPSG13_\w+} [read $file]] {
    if {$macro ni $macros} {
      lappend macros $macro
    }
  }
  close $file
}

# ABSTRACT
# The abstract is read on the kit's technology LEF alone, as a chip's flow
# would read it.
if {$::env(HANDOFF_TOOL) eq "openroad"} {
  read_lef $tech_lef
  set lef $folder/$level.lef
  if {[try_read "lef $level" [list read_lef $lef]]} {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      result 0 "lef $level" "no macro $level in $lef"
    } else {
      result 1 "lef $level" [format "%s, %.2f x %.2f um, %d pins" [file tail $lef] \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]
    }
  }
  puts "read back $level: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# LIBERTY
# Each corner's model is read with the kit's libraries of that corner.
foreach corner {slow typ fast} {
  set lib $folder/${level}_$corner.lib
  if {[try_read "liberty $level $corner" [list read_liberty $lib]]} {
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      result 0 "liberty $level $corner" "no cell $level in library ${level}_$corner"
    } else {
      result 1 "liberty $level $corner" "[file tail $lib], [llength [get_lib_pins -of_objects $cell]] pins"
    }
  }
}

# NETLIST, PARASITICS AND CONSTRAINTS
# The netlist links at the slow corner, the top against the channel's slow
# model that sign-off used, which is part of this hand-off.
read_kit_liberty $macros slow
if {$level eq "rdo_top"} {
  read_liberty $::env(HANDOFF_OUT)/rdo_channel/rdo_channel_slow.lib
}
if {[try_read "netlist $level" [list read_verilog $netlist]] &&
    [try_read "netlist $level" [list link_design $level]]} {
  result 1 "netlist $level" "[file tail $netlist], [llength [get_cells *]] instances, [llength [get_ports *]] ports"
  foreach corner {slow typ fast} {
    set spef $folder/${level}_$corner.spef
    if {[try_read "spef $level $corner" [list read_spef $spef]]} {
      with_output_to_variable report {report_parasitic_annotation}
      if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
          ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        result 0 "spef $level $corner" "report_parasitic_annotation gave no count"
      } else {
        result 1 "spef $level $corner" "[file tail $spef], $unannotated drivers without parasitics, $partial with part of them"
      }
    }
  }
  set ::clock_tree_built 1
  foreach mode {func shift} {
    set sdc $folder/$level.$mode.sdc
    if {[try_read "sdc $level $mode" [list read_sdc $sdc]]} {
      result 1 "sdc $level $mode" "[file tail $sdc], [llength [all_clocks]] clocks"
    }
  }
}
puts "read back $level: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]

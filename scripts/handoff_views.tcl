set repo_root [file normalize [file dirname [info script]]/..]
source $repo_root/flow/common/platform.tcl

lassign [split $::env(HANDOFF_STEP) ,] step level corner
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)/$level
set work $::env(HANDOFF_OUT)/work
set views $::env(HANDOFF_VIEWS)          ;# the channel's Liberty, which the top links against
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]

# DATABASE AND LIBRARIES
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  utl::error FLW 200 "$database holds [$block getName], not $level"
}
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

# NETLIST AND ABSTRACT
# Fill and decap cells carry no function and are left out of the netlist.
if {$step eq "netlist"} {
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $out/$level.v
  if {$level eq "rdo_top"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }
  puts "written $step $level"
  exit
}

# The constraints are resolved at the slow corner.
if {$step eq "sdc"} {
  set mode $corner
  set corner slow
}
read_kit_liberty $macros [list $corner]
set libraries [library_names $macros $corner]
if {$partitions} {
  read_liberty $views/rdo_channel_$corner.lib
  lappend libraries rdo_channel_$corner
}
set ::clock_tree_built 1

# CONSTRAINTS
# The port budgets name a register clock pin near the mean clock arrival,
# which the sign-off helper finds on a timed design, so the parasitics are
# read first. The SDC written here holds those pins by name and stands alone.
if {$step eq "sdc"} {
  read_spef [string map [list CORNER [dict get $corner_cells $corner]] $spef]
  read_sdc $repo_root/constraints/$level.$mode.sdc
  write_sdc -no_timestamp $out/$level.$mode.sdc
  puts "written $step $level $mode"
  exit
}

# TIMING MODEL
# One corner to a session, since with several loaded the fast model takes
# the slow delays. The model must not carry the driving cell of the clock
# ports, which write_timing_model adds to every arc, so the functional mode
# is written out without it and read again as the model's own mode.
read_sdc -mode func $repo_root/constraints/$level.func.sdc
set written $work/${level}_$corner.model.sdc
write_sdc -no_timestamp $written
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $written]
set lines [split [read $file] "\n"]
close $file
set kept {}
foreach line $lines {
  set dropped 0
  foreach port $clock_ports {
    if {[string match "set_driving_cell*get_ports*\{$port\}*" $line]} {
      set dropped 1
    }
  }
  if {!$dropped} {
    lappend kept $line
  }
}
set file [open $written w]
puts $file [join $kept "\n"]
close $file
read_sdc -mode model $written
define_scene model -mode model -liberty $libraries
set_scene_rc model $corner
read_spef -corner model [string map [list CORNER [dict get $corner_cells $corner]] $spef]
write_timing_model -scene model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "written $step $level $corner"

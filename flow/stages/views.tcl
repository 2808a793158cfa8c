source [file dirname [info script]]/../common/stage.tcl
source $flow_root/common/spef.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set mode [lindex $modes 0]
set routed [file exists $build_dir/$stage.spef]
if {$routed} {
  set ::clock_tree_built 1
}
read_db $build_dir/$stage.odb
read_kit_liberty $macros [list $corner]

# CONSTRAINTS
# The model must not carry the driving cell of the clock ports, since
# write_timing_model adds its delay to every arc. The mode is written back out
# without it and read again as the view's own mode.
read_mode_sdc $mode
set written $build_dir/view_$corner.sdc
write_sdc -no_timestamp $written
set file [open $written]
set lines [split [read $file] "\n"]
close $file
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set kept {}
foreach line $lines {
  set dropped 0
  foreach port $clock_ports {
    if {[string match "set_driving_cell*get_ports*$port*" $line]} {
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
read_sdc -mode view $written
define_scene view -mode view -liberty [library_names $macros $corner]
set_scene_rc view $corner

# MODEL
if {$routed} {
  read_corner_spef view $corner $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -scene view -library_name ${block}_$corner -cell_name $block $build_dir/${block}_$corner.lib

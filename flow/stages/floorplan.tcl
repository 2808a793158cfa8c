source [file dirname [info script]]/../common/stage.tcl
source $flow_root/common/scan.tcl

open_netlist $build_dir/1_synth.v
set_dont_use $dont_use_cells

# SCAN FLOPS
# Replaced before the power grid exists, since scan_replace fails on a block
# that already has one. The chains are stitched by location after placement.
scan_replace
connect_scan_enable scan_en

# FLOORPLAN
source $flow_root/$block/floorplan.tcl
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 5 [lindex [get_lib_pins */[join $tie /]] 0]
}
global_connect

# CHECKS
check_macros
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_utilization 2_floorplan

save_stage 2_floorplan
write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef

source [file dirname [info script]]/../common/stage.tcl
source $flow_root/common/scan.tcl
source $flow_root/rdo_top/open.tcl

read_top_views
read_verilog $build_dir/1_synth.v
link_design rdo_top
load_top_modes

# NETLIST CLEAN-UP
remove_buffers

# SCAN FLOPS
# Replaced before the power grid is built; the chains are stitched after
# global placement, by location.
scan_replace
connect_scan_enable scan_en

source $flow_root/rdo_top/floorplan.tcl
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 5 [lindex [get_lib_pins */[join $tie /]] 0]
}
global_connect

# CHECKS
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_stage 2_floorplan
save_stage 2_floorplan

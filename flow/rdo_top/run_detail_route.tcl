source [file dirname [info script]]/../common/stage.tcl
source $flow_root/rdo_top/open.tcl

set ::clock_tree_built 1
open_top_stage 5_1_grt
set_dont_use $dont_use_cells

# FILL
filler_placement $fill_cells
global_connect
check_supplies

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
save_stage 5_route

# ANTENNAS ON THE ROUTED WIRES
# Detailed routing can break a rule that held on the global routes. Diodes
# only, since a jumper on a routed net leaves wiring that the router
# refuses, and the fill comes out first to make room for them.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin 30 -diode_only
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $report_dir/5_route_antennas.rpt
save_stage 5_route

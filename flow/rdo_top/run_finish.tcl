source [file dirname [info script]]/../common/stage.tcl
source $flow_root/common/spef.tcl
source $flow_root/rdo_top/open.tcl

# ROUTED DATABASE WITH ITS PARASITICS
# The parasitics come from the extraction stage, since the extractor drops
# the router's patches from the wires that the ECO's route reads.
set ::clock_tree_built 1
open_top_stage 5_route
foreach mode $modes {
  foreach corner {slow fast} {
    read_corner_spef ${mode}_$corner $corner $build_dir/5_route.spef
  }
}
reload_top_modes
report_stage 5_route

# ECO
source $flow_root/rdo_top/eco.tcl

# OUTPUT
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# PARASITICS
# One extraction at nominal RC, scaled at each corner as sign-off scales it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach mode $modes {
  foreach corner {slow fast} {
    read_corner_spef ${mode}_$corner $corner $build_dir/6_final.spef
  }
}

# REPORTS
report_stage 6_final
report_utilization 6_final
report_clock_balance 6_final
report_lane_bundles 6_final
check_antennas -report_file $report_dir/6_final_antennas.rpt

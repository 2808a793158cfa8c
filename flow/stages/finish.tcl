source [file dirname [info script]]/../common/stage.tcl

set ::clock_tree_built 1
open_stage 5_route
set_dont_use $dont_use_cells

# ECO
source $flow_root/$block/eco.tcl

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
global_connect
check_supplies
check_macros
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef

# PARASITICS
# One extraction with the platform's rules serves both corners' reports.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach mode $modes {
  foreach corner {slow fast} {
    read_spef -corner ${mode}_$corner $build_dir/6_final.spef
  }
}

# REPORTS
report_stage 6_final
report_clock_tree 6_final
report_utilization 6_final
check_antennas -report_file $report_dir/6_final_antennas.rpt

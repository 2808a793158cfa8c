source [file dirname [info script]]/../common/stage.tcl

# ROUTED DATABASE WITH ITS PARASITICS
# The parasitics come from the extraction stage. No estimate is made first,
# since the timer refuses extracted parasitics over estimated ones
# (EST-0104). The modes are read again once the wires are loaded, since the
# port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_db $build_dir/5_route.odb
read_kit_liberty $macros {slow fast}
load_modes
set_dont_use $dont_use_cells
proc read_extracted {name} {
  global build_dir modes
  foreach mode $modes {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner $build_dir/$name.spef
    }
  }
}
read_extracted 5_route
reload_modes
report_stage 5_route
report_clock_tree 5_route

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
read_extracted 6_final
reload_modes

# REPORTS
report_stage 6_final
report_clock_tree 6_final
report_utilization 6_final
check_antennas -report_file $report_dir/6_final_antennas.rpt

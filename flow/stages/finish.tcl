source [file dirname [info script]]/../common/stage.tcl
source $flow_root/common/spef.tcl

# ROUTED DATABASE WITH ITS PARASITICS
# The parasitics come from the extraction stage. No estimate is made first,
# since the timer refuses extracted parasitics over estimated ones
# (EST-0104). The modes are read again once the wires are loaded, since the
# port budgets count from the mean clock arrival.
set ::clock_tree_built 1
# A second ECO round starts from the first round's database and its
# extraction, for the few misses that the first round's reroute leaves.
set finish_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_route"}]
set finish_to [expr {[info exists ::env(FINISH_TO)] ? $::env(FINISH_TO) : "6_final"}]
read_db $build_dir/$finish_from.odb
read_kit_liberty $macros {slow fast}
load_modes
set_dont_use $dont_use_cells
proc read_extracted {name} {
  global build_dir modes
  foreach mode $modes {
    foreach corner {slow fast} {
      read_corner_spef ${mode}_$corner $corner $build_dir/$name.spef
    }
  }
}
read_extracted $finish_from
reload_modes
report_stage $finish_from
report_clock_tree $finish_from

# ECO
source $flow_root/$block/eco.tcl

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
global_connect
check_supplies
check_macros
save_stage $finish_to
write_def $build_dir/$finish_to.def
write_verilog $build_dir/$finish_to.v
write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef

# PARASITICS
# One extraction with the platform's rules serves both corners' reports,
# scaled at each corner as sign-off scales it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$finish_to.spef
read_extracted $finish_to
reload_modes

# REPORTS
report_stage $finish_to
report_clock_tree $finish_to
report_utilization $finish_to
check_antennas -report_file $report_dir/${finish_to}_antennas.rpt

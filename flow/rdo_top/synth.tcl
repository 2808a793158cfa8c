yosys -import

set flow_root [file normalize [file dirname [info script]]/..]
set repo_root [file dirname $flow_root]
source $flow_root/common/platform.tcl
source $flow_root/rdo_top/setup.tcl
set build_dir $repo_root/build/rdo_top
file mkdir $build_dir/reports

# LIBRARIES
# Every kit SRAM that a wrapper names is read, the channel's too, since the
# frontend checks all modules in the file list.
set cell_lib [cell_liberty slow]
read_liberty -lib $cell_lib
set sources [lmap file $::env(RTL_FILES) {file normalize $file}]
set kit_macros {}
foreach source $sources {
  set file [open $source]
  foreach name [regexp -all -inline {RM_IHPSG13_\w+} [read $file]] {
    if {$name ni $kit_macros} {
      lappend kit_macros $name
    }
  }
  close $file
}
foreach macro $kit_macros {
  read_liberty -lib [macro_liberty $macro slow]
}

# SOURCES
# The channel is hardened on its own, so only its ports are read here.
plugin -i slang
set package $repo_root/rtl/rdo_pkg.sv
set sources [concat [list $package] [lsearch -all -inline -not -exact $sources $package]]
read_slang -D SYNTHESIS --top rdo_top --blackboxed-module rdo_channel {*}$sources
hierarchy -check -top rdo_top

# The frontend hands the channel's module-level genvars to its black-box
# instances as parameters, and a hardened block takes none.
set dumped [tee -q -s result.string dump t:rdo_channel]
foreach {line name} [regexp -all -inline -line {parameter \\(\S+)} $dumped] {
  setparam -unset $name t:rdo_channel
}

# GENERIC SYNTHESIS
synth -top rdo_top -flatten -run :fine
opt -purge
synth -top rdo_top -run fine:check

# Flops take the names of their outputs, so that the scan and floorplan checks
# can find synchronizer stages and units by name.
yosys rename -wire {t:$_*DFF*}

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
set period_ps [expr {int($synth_period_ns * 1000)}]
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4\nset_load 0.020"
close $constraints
abc -D $period_ps -liberty $cell_lib {*}$dont_use_args -constr $build_dir/abc.constr
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert

# OUTPUT
tee -o $build_dir/reports/1_synth_stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

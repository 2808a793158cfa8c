yosys -import

set flow_root [file normalize [file dirname [info script]]/..]
set block $::env(BLOCK)
set build_dir [file dirname $flow_root]/build/$block
source $flow_root/common/platform.tcl
source $flow_root/$block/setup.tcl
file mkdir $build_dir

# LIBRARIES
set liberty [list [cell_liberty slow]]
foreach macro $macros {
  lappend liberty [macro_liberty $macro slow]
}
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
foreach file $liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# READ
plugin -i slang
read_slang --top $block -D SYNTHESIS --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $block
# Booth encoding for the mixers' and the decision unit's shared products.
# The decision unit's operand select copies are kept apart, since opt_merge
# would fold equal registers back into one that drives every operand bit.
synth -top $block -booth -run :coarse
yosys proc
setattr -set keep 1 w:*operand_select_copy* %ci1 c:* %i
synth -top $block -booth -run coarse:fine
design -save coarse

# ABC
# Delay mapping without ABC's own buffering: repair_design buffers on placed
# wires instead, so the synthesized count holds logic alone.
set abc_script $build_dir/abc.script
set file [open $abc_script w]
puts $file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $file
set abc_constraints $build_dir/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $file

proc map_cells {} {
  global liberty_args dont_use_args abc_script abc_constraints synth_abc_delay_ps tie_high tie_low
  # The stock carry map gave the timebase copy's 32-bit count a ripple of
  # 30 gates (-1.11 ns at global route), which ABC did not rebalance.
  techmap -map +/techmap.v -map +/choices/kogge-stone.v
  synth -noabc -run fine:check
  yosys rename -wire {t:$_*DFF*}
  dfflibmap {*}$liberty_args {*}$dont_use_args
  opt
  setundef -zero
  abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $abc_constraints -D $synth_abc_delay_ps
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
}

# UNIT COUNTS
# Mapped once with the hierarchy kept, for the cells of each unit.
map_cells
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args

# FLAT NETLIST
design -load coarse
if {$synth_flatten} {
  flatten
  opt -purge
}
map_cells
check -assert -mapped
tee -a $build_dir/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

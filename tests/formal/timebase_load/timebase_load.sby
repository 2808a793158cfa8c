[options]
mode prove
depth 16

[engines]
smtbmc z3

[script]
read_slang -G RELEASE_SKEW=0 --top timebase_load_miter rdo_pkg.sv rdo_reset_sync.sv rdo_timebase.sv rdo_timebase_copy.sv rdo_timebase_copy_mutant.sv miter.sv
prep -top timebase_load_miter

[files]

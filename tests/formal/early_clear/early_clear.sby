[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal global_step.v
read_slang --top early_clear_miter rdo_pkg.sv rdo_kit_cells.sv rdo_clock_gate.sv rdo_shot_control.sv rdo_integrator.sv rdo_integrator_mutant.sv miter.sv
hierarchy -top early_clear_miter
proc
flatten
setundef -undriven -anyseq
prep -top early_clear_miter

[files]

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal global_step.v
read_slang --top tail_valid_reset_miter rdo_kit_cells.sv rdo_clock_gate.sv rdo_decision_tail.sv rdo_decision_tail_mutant.sv miter.sv
hierarchy -top tail_valid_reset_miter
proc
flatten
select -module tail_valid_reset_miter
select -assert-count 6 w:gold.y_valid w:gate.y_valid w:gold.y_i w:gate.y_i w:gold.y_q w:gate.y_q
# Neither y_valid reaches y_i or y_q, so the mutant takes them from the
# original and only one copy of the tail multipliers is left to the solver.
select -assert-none w:gold.y_valid %co* w:gold.y_i w:gold.y_q %u %i
select -assert-none w:gate.y_valid %co* w:gate.y_i w:gate.y_q %u %i
connect -set gate.y_i gold.y_i
connect -set gate.y_q gold.y_q
select -clear
setundef -undriven -anyseq
prep -top tail_valid_reset_miter

[files]

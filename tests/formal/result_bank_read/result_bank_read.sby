[options]
mode prove
multiclock on
# The invariants in the miter make the check inductive within a few steps.
# The base case goes on to step 23, the first step in which a word read
# from bank 1 can reach res_data, so that a fault in that read also shows at
# the port. --keep-going reports every assertion that fails.
depth 24

[engines]
smtbmc --keep-going z3

[script]
read_verilog -formal global_step.v
read_slang --top result_bank_read_miter rdo_pkg.sv rdo_clock_gate.sv rdo_kit_cells.sv macro_abstract.sv rdo_sram_256x64.sv rdo_sram_256x64_mutant.sv rdo_result_buffer.sv rdo_result_buffer_mutant.sv miter.sv
hierarchy -top result_bank_read_miter
proc
flatten
setundef -undriven -anyseq
prep -top result_bank_read_miter

[files]

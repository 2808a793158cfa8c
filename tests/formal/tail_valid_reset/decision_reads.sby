[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal global_step.v
read_slang --top tail_valid_reset_reads rdo_pkg.sv rdo_kit_cells.sv rdo_clock_gate.sv centroid_ram_stub.sv rdo_sram_64x64.sv rdo_decision_tail.sv rdo_decision_products.sv rdo_decision.sv decision_reads.sv
hierarchy -top tail_valid_reset_reads
proc
flatten
# The decision's own assertions need the integrator's window order, which
# this check leaves free.
chformal -assert -remove a:src=rdo_decision.sv*
setundef -undriven -anyseq
prep -top tail_valid_reset_reads

[files]

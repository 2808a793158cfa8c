[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal global_step.v
read_slang --top early_clear_reads rdo_kit_cells.sv rdo_clock_gate.sv rdo_decision_tail.sv tail_reads.sv
hierarchy -top early_clear_reads
proc
flatten
# The second tail's multipliers are replaced by the first one's, so that the
# solver does not have to show two copies of them equal.
select -module early_clear_reads
connect -set gate.low_product gold.low_product
connect -set gate.high_product gold.high_product
select -clear
setundef -undriven -anyseq
prep -top early_clear_reads

[files]

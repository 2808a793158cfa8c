[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top rdo_result_buffer --top rdo_result_buffer_mutant rdo_pkg.sv rdo_clock_gate.sv rdo_kit_cells.sv macro_abstract.sv rdo_sram_256x64.sv rdo_sram_256x64_mutant.sv rdo_result_buffer.sv rdo_result_buffer_mutant.sv
read_verilog -sv -formal miter.sv
hierarchy -top result_bank_read_miter
proc
flatten
select -module result_bank_read_miter
connect -set \gate.u_result_bank0.u_macro.free_data \gold.u_result_bank0.u_macro.free_data
connect -set \gate.u_result_bank1.u_macro.free_data \gold.u_result_bank1.u_macro.free_data
select -clear
setundef -undriven -anyseq
setundef -zero -init
prep -top result_bank_read_miter

[files]

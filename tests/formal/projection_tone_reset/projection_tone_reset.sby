[options]
mode prove
depth 14
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -formal global_step.v
read_slang --top projection_tone_reset_miter rdo_pkg.sv rdo_kit_cells.sv rdo_clock_gate.sv centroid_ram_stub.sv rdo_sram_64x64.sv rdo_decision_tail.sv rdo_decision_products.sv rdo_decision.sv rdo_decision_mutant.sv miter.sv
hierarchy -top projection_tone_reset_miter
proc
flatten
# The decision's own assertions need the integrators' window order, which
# this check leaves free.
chformal -assert -remove a:src=rdo_decision.sv* a:src=rdo_decision_mutant.sv* %u
# The SRAM stub's output is made free before opt_clean, which would turn it
# into a constant x. opt_clean then merges the aliases of each register
# output, so that delete finds the register through its Q port.
setundef -undriven -anyseq
opt_clean
select -module projection_tone_reset_miter

# TAILS
# projection_tone reaches no part of the tails, so the mutant's tails are
# replaced by the original's outputs. x_i and x_q are left free in every
# step, which covers every value that the tail multipliers can give.
select -assert-none w:gate.projection_tone %co* w:gate.g_tail* %i
delete w:gate.g_tail?0?.u_tail.y_valid %ci1:+[Q] w:gate.g_tail?0?.u_tail.y_valid %d
connect -set gate.g_tail[0].u_tail.y_valid gold.g_tail[0].u_tail.y_valid
delete w:gold.g_tail?0?.u_tail.x_i %ci1:+[Q] w:gold.g_tail?0?.u_tail.x_i %d
delete w:gate.g_tail?0?.u_tail.x_i %ci1:+[Q] w:gate.g_tail?0?.u_tail.x_i %d
connect -set gate.g_tail[0].u_tail.x_i gold.g_tail[0].u_tail.x_i
delete w:gold.g_tail?0?.u_tail.x_q %ci1:+[Q] w:gold.g_tail?0?.u_tail.x_q %d
delete w:gate.g_tail?0?.u_tail.x_q %ci1:+[Q] w:gate.g_tail?0?.u_tail.x_q %d
connect -set gate.g_tail[0].u_tail.x_q gold.g_tail[0].u_tail.x_q
delete w:gate.g_tail?1?.u_tail.y_valid %ci1:+[Q] w:gate.g_tail?1?.u_tail.y_valid %d
connect -set gate.g_tail[1].u_tail.y_valid gold.g_tail[1].u_tail.y_valid
delete w:gold.g_tail?1?.u_tail.x_i %ci1:+[Q] w:gold.g_tail?1?.u_tail.x_i %d
delete w:gate.g_tail?1?.u_tail.x_i %ci1:+[Q] w:gate.g_tail?1?.u_tail.x_i %d
connect -set gate.g_tail[1].u_tail.x_i gold.g_tail[1].u_tail.x_i
delete w:gold.g_tail?1?.u_tail.x_q %ci1:+[Q] w:gold.g_tail?1?.u_tail.x_q %d
delete w:gate.g_tail?1?.u_tail.x_q %ci1:+[Q] w:gate.g_tail?1?.u_tail.x_q %d
connect -set gate.g_tail[1].u_tail.x_q gold.g_tail[1].u_tail.x_q

# PRODUCTS AND READ DATA
# The products and the SRAM read data are left free in every step, the same
# in both designs. This is sound because the miter checks that the operand
# registers and the SRAM inputs of the two designs agree in every step.
delete w:gold.u_products.low_i %ci1:+[Q] w:gold.u_products.low_i %d
delete w:gate.u_products.low_i %ci1:+[Q] w:gate.u_products.low_i %d
connect -set gate.u_products.low_i gold.u_products.low_i
delete w:gold.u_products.high_i %ci1:+[Q] w:gold.u_products.high_i %d
delete w:gate.u_products.high_i %ci1:+[Q] w:gate.u_products.high_i %d
connect -set gate.u_products.high_i gold.u_products.high_i
delete w:gold.u_products.low_q %ci1:+[Q] w:gold.u_products.low_q %d
delete w:gate.u_products.low_q %ci1:+[Q] w:gate.u_products.low_q %d
connect -set gate.u_products.low_q gold.u_products.low_q
delete w:gold.u_products.high_q %ci1:+[Q] w:gold.u_products.high_q %d
delete w:gate.u_products.high_q %ci1:+[Q] w:gate.u_products.high_q %d
connect -set gate.u_products.high_q gold.u_products.high_q
delete w:gate.u_centroid_ram.read_data %ci1:+[Q] w:gate.u_centroid_ram.read_data %d
connect -set gate.u_centroid_ram.read_data gold.u_centroid_ram.read_data

select -clear
setundef -undriven -anyseq
prep -top projection_tone_reset_miter

[files]

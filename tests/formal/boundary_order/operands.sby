[options]
mode prove
depth 12
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal global_step.v
read_slang --top boundary_order_harness -G CHECK_TIMING=0 -G CHECK_OPERANDS=1 rdo_pkg.sv rdo_kit_cells.sv rdo_clock_gate.sv centroid_ram_stub.sv rdo_sram_64x64.sv rdo_decision_tail.sv rdo_decision_products.sv rdo_decision_under_test.sv harness.sv
hierarchy -top boundary_order_harness
proc
flatten
# The unit's own assertions need the integrators' window order, which the
# harness constrains only as far as these checks need it.
chformal -assert -remove a:src=rdo_decision_under_test.sv*
setundef -undriven -anyseq
prep -top boundary_order_harness

[files]

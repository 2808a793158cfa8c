[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal clock_step.v
# The synchronizers are taken from the model, which can resolve late.
read_slang --blackboxed-module rdo_sync_bit -G LANE_NO_FASTER=1 -G CHECK_FULL=1 -G CHECK_OVERWRITE=0 --top lane_fifo_full_harness rdo_pkg.sv rdo_kit_cells.sv rdo_clock_gate.sv rdo_sync_bit.sv rdo_reset_sync.sv rdo_lane_fifo.sv harness.sv
read_verilog -formal -overwrite sync_bit.v
hierarchy -top lane_fifo_full_harness
proc
flatten
setundef -undriven -anyseq
prep -top lane_fifo_full_harness

[files]

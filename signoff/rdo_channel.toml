include = "signoff/rdo_channel.limits.toml"
design = "designs/rdo_channel.json"
patience = 4

[files]
synth = "build/rdo_channel/1_synth.v"
odb = "build/rdo_channel/6_final.odb"
gds = "build/rdo_channel/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rdo_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_channel.shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's result banks, for the bench that tests the channel in place
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS
# Every port but the lane inputs is registered on both sides on clk_core. The
# top's flop and its wire across the band take 4.0 ns of the period. The lane
# inputs carry the pin window widened by 0.3 ns either way for the spine's
# mismatch between each lane clock and its data.
[[timing.port]]
name = ["lane_data*", "lane_frame"]
modes = ["func"]
input_ns = [1.3, 4.7]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN, CROSSINGS AND STRUCTURE
# Scan is stitched by location after global placement. The RTL declares the
# scan ports and ties scan_out low, so equivalence compares the functional
# mode with scan_en held low and leaves the scan outputs out.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The lane FIFO's Gray pointers cross through two-flop synchronizers.
# Synthesis merges the write pointer's Gray MSB with the equal binary MSB, so
# that bit leaves from u_lane_fifo.write_binary[4].
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo.write_gray", "u_lane_fifo.write_binary[4]", "u_lane_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop"

# The lane reset status enters the core domain through its own synchronizer,
# taken from the lane side's reset synchronizer in the netlist.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_reset_sync.second_stage"]
modes = ["func"]
reason = "lane reset status, synchronized to clk_core before it blocks a pop"

# The lane chain ends on a lane-domain register, which drives scan_out[0].
# The chain is stitched by location, so which register ends it follows the
# layout: a read-pointer synchronizer in channel-route-5, a FIFO word from
# channel-route-6 on (storage[101] there, storage[2] in channel-route-7). It
# is read only in shift, where the lane registers run on clk_core.
[[crossing]]
scheme = "other"
from = ["u_lane_fifo.storage"]
to = ["scan_out*"]
reason = "scan chain end, read only in shift mode"

# The FIFO entries are read only after the write pointer that covers them
# has crossed.
[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo.storage"]
reason = "FIFO words, read under the synchronized write pointer"

# Both resets are asserted asynchronously and released through each domain's
# own two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "lane_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through rdo_reset_sync in each domain"

# In shift, test_mode bypasses the reset synchronizers and every register is
# on clk_core.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "lane_rst_n"]
modes = ["shift"]
reason = "scan mode drives the resets straight to the registers, which the tester holds during shift"

# The channel forms decision and aborted-shot words only (types 0x1 and 0x2,
# RES_DECISION and RES_ABORTED), whose bits 63, 62 and 48 are zero in the
# interface specification's result word table.
[[allow]]
what = "constant_output"
names = ["res_data[48]", "res_data[62]", "res_data[63]"]
reason = "result word bits that no channel word type sets"

# CONFIGURATION PORT BENCH
# The top's decoder never sends a read while read-back words of an earlier
# one are due, so this bench drives the channel's cfg port alone, with reads
# back to back and a few cycles apart.
[[extra_bench]]
top = "rdo_channel_cfg_tb"
files = ["tb/rdo_channel_cfg_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

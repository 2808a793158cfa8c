include = "signoff/rdo_top.limits.toml"
design = "designs/rdo_top.json"
patience = 6

[files]
synth = "build/rdo_top/1_synth.v"
odb = "build/rdo_top/6_final.odb"
gds = "build/rdo_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rdo_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_top.shift.sdc"]

# MEMORIES AND THE HARDENED CHANNEL
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "rdo_channel"
lef = "build/rdo_channel/rdo_channel.lef"
gds = "build/rdo_channel/6_final.gds"
lib = { slow = "build/rdo_channel/rdo_channel_slow.lib", typical = "build/rdo_channel/rdo_channel_typ.lib", fast = "build/rdo_channel/rdo_channel_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the top's chains 16 to 19 stitched after global placement; the RTL ties scan_out low until then"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous reset pin, released through the top's two-flop core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers and the tester sequences the reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_channel*.rst_core_n"]
reason = "the pin passes straight to each channel, which releases it through its own core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["lane_rst*_n"]
to = ["u_channel*.lane_rst_n"]
reason = "each lane reset passes straight to its channel, which releases it through its own lane reset synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
reason = "the lane scan chains pass straight to each channel; in shift mode the channel clocks them on clk_core"

[[crossing]]
scheme = "other"
from = ["lane_data*", "lane_frame*"]
to = ["u_channel*.lane_data", "u_channel*.lane_frame"]
modes = ["shift"]
reason = "in shift mode the tester holds the lane inputs steady through shift and capture, since the front-end launches them on its own forwarded clock, which scan test does not control"

# BENCH RUNS BEYOND THE DESIGN FILE'S TWELVE
[[extra_bench]]
top = "rdo_top_tb"
files = ["tb/rdo_top_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reset_first"]

[[extra_bench]]
top = "rdo_top_tb"
files = ["tb/rdo_top_tb.sv"]
inc = ["tb"]
plusargs = ["+test=boundary_contention"]

[[extra_bench]]
top = "rdo_top_tb"
files = ["tb/rdo_top_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reset_queued"]

[[extra_bench]]
top = "rdo_top_tb"
files = ["tb/rdo_top_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reset_twice"]

[[extra_bench]]
top = "rdo_top_tb"
files = ["tb/rdo_top_tb.sv"]
inc = ["tb"]
plusargs = ["+test=register_sweep"]

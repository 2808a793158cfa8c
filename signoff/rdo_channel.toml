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

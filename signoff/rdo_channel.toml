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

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

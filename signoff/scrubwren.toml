include = "signoff/scrubwren.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/scrubwren/results/1_synth.v"
odb = "build/scrubwren/results/6_final.odb"
gds = "build/scrubwren/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scrubwren/func.sdc"]

[[mode]]
name = "chanoff"
sdc = ["constraints/scrubwren/chanoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scrubwren/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "channel"
lef = "build/channel/views/channel.lef"
gds = "build/channel/results/6_final.gds"
lib = { slow = "build/channel/views/channel_slow.lib", typical = "build/channel/views/channel_typ.lib", fast = "build/channel/views/channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched by the flow after global placement"

# every other port, clocks and resets among them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

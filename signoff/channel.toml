include = "signoff/channel.limits.toml"
design = "designs/channel.json"

[files]
synth = "build/channel/results/1_synth.v"
odb = "build/channel/results/6_final.odb"
gds = "build/channel/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

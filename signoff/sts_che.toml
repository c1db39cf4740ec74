# STS channel estimator macro: implementation side of the sign-off
include = "signoff/sts_che.limits.toml"
design = "designs/sts_che.json"

[files]
synth = "build/sts_che/synth.v"
def = "build/sts_che/final.def"
gds = "build/sts_che/final.gds"

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/sts_che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sts_che_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched by location after the first placement"

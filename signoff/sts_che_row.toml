# Row of four abutted copies: implementation side of the sign-off
include = "signoff/sts_che_row.limits.toml"
design = "designs/sts_che_row.json"

[timing]
depth_derates = "the copies' views carry the 5% derates of their own clock insertion, so the row adds no late derate on them and derates their early delay arcs by 0.95/1.05 for hold"

[files]
synth = "build/sts_che_row/synth.v"
def = "build/sts_che_row/final.def"
gds = "build/sts_che_row/final.gds"

# the hardened copy
[[macro]]
name = "sts_che"

# kit SRAMs inside each copy
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/sts_che_row_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sts_che_row_shift.sdc"]

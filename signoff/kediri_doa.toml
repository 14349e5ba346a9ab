include = "signoff/kediri_doa.limits.toml"
design = "design.json"

[files]
synth = "build/kediri_doa/synth/kediri_doa.v"
def = "build/kediri_doa/layout/final.def"
gds = "build/kediri_doa/layout/final.gds"

[power]
workload = "test=workload"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched after global placement, so scan_in drives nothing and scan_out is tied low in the RTL"

include = "signoff/channelizer.limits.toml"
design = "design.json"

[files]
synth = "build/synth/channelizer.v"
def = "build/flow/results/ihp-sg13g2/channelizer/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/channelizer/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

include = "signoff/vaduz_hist.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vaduz_hist.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vaduz_hist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vaduz_hist_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"

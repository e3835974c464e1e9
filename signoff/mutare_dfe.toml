include = "signoff/mutare_dfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/mutare_dfe.v"
def = "build/flow/final/mutare_dfe.def"
gds = "build/flow/final/mutare_dfe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

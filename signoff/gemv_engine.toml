include = "signoff/gemv_engine.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/gemv_engine.v"
def = "build/final/gemv_engine.def"
gds = "build/final/gemv_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemv_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_engine_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after the floorplan"

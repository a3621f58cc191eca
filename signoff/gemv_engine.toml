include = "signoff/gemv_engine.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/gemv_engine/synth.v"
def = "build/gemv_engine/6_final.def"
gds = "build/gemv_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemv_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_engine_shift.sdc"]

# scan ports in functional mode, where only case analysis uses them
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after the floorplan"

include = ["signoff/gemv_engine.limits.toml", "signoff/gemv_engine.power.toml"]
design = "eco/design.json"
patience = 2

# release 1.8: the changed RTL's synthesis is the reference, and the layout
# is the base-layer ECO on release 1.4's final layout
[files]
synth = "build/gemv_engine_1_8/synth.v"
def = "build/gemv_engine_1_8/6_final.def"
gds = "build/gemv_engine_1_8/6_final.gds"

[frozen]
start = "build/gemv_engine_1_4/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the top level has integrated the abstract of releases 1.0 to 1.4, so release 1.8 keeps its pins, their order, the outline and every placed cell of release 1.4; the change adds cells in free sites only, and fillers are put back and are not counted"

[[mode]]
name = "func"
sdc = ["constraints/gemv_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_engine_shift_1_8.sdc"]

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

# clock-domain crossings of the register node
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_toggle", "u_config.acknowledge_toggle"]
reason = "toggle handshake of the register commands; each toggle is held until the other side's toggle answers it"

[[crossing]]
scheme = "qualified"
from = ["u_config.command_snapshot", "u_config.command_clear"]
reason = "the command bits are held on cfg_clk from the write until the acknowledgement returns, and the core takes them only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config.errors_snapshot", "u_config.g_counter[*].snapshot"]
reason = "snapshots change only when a SNAPSHOT is applied, which clears SNAPPED first; the read select is SNAPPED, taken from the synchronized acknowledgement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin feeds only the first flop of a two-flop synchronizer in each domain, which takes both of its edges"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

include = ["signoff/gemv_engine_lp.limits.toml", "signoff/gemv_engine_lp.power.toml"]
design = "eco/design_lp.json"
patience = 2

# release 1.8: the level's changed RTL's synthesis is the reference, and
# the layout is the base-layer ECO on the level's release 1.7 layout, with
# the level's pair of constraints
[files]
synth = "build/gemv_engine_lp_1_8/synth.v"
def = "build/gemv_engine_lp_1_8/6_final.def"
gds = "build/gemv_engine_lp_1_8/6_final.gds"

[frozen]
start = "build/gemv_engine_lp_1_7/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the level takes release 1.4's slot at the top level, so release 1.8 keeps the pins, their order, the outline and every placed cell of the level's release 1.7 layout; the change adds cells in free sites only, and fillers are put back and are not counted"

[[mode]]
name = "func"
sdc = ["constraints/gemv_engine_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_engine_lp_shift_1_8.sdc"]

# each clock's mean arrival at the port registers, against which the top
# level balances its tree, within 5 ps of release 1.4's at SS and FF (run
# release-1.4: core_clk 190.7 and 116.1 ps, cfg_clk 111.8 and 66.0 ps)
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
min = 0.1857
max = 0.1957

[[goal]]
figure = "clock_arrival_core_clk_func_FF_ns"
min = 0.1111
max = 0.1211

[[goal]]
figure = "clock_arrival_cfg_clk_func_SS_ns"
min = 0.1068
max = 0.1168

[[goal]]
figure = "clock_arrival_cfg_clk_func_FF_ns"
min = 0.0610
max = 0.0710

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

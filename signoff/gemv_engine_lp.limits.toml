kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# weight stream and scales
[[timing.port]]
name = ["wgt_*", "scl_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# activation load
[[timing.port]]
name = ["act_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# partial sums
[[timing.port]]
name = ["psum_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# reduction-ring segment
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

# register ring, on cfg_clk
[[timing.port]]
name = ["cfg_in_*", "cfg_out_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# scan shift: every port at 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# the outline of the 941 ps block, so that the layout fits its slot
[[goal]]
figure = "die_area_um2"
max = 17900

[[goal]]
figure = "bench_lane_advance_pct"
min = 95.0

[[goal]]
figure = "bench_workload_cycles"
max = 49999

[[goal]]
figure = "bench_bits_per_weight"
max = 3.0

[[goal]]
figure = "bench_stream_bits_per_cycle"
max = 32.0

# the workload's weight source: the stream offered at 32 bits a cycle, as credit
# that is capped at one beat, so a stalled source does not catch up
[[goal]]
figure = "bench_stream_credit_bits_per_cycle"
min = 32.0
max = 32.0

[[goal]]
figure = "bench_stream_credit_cap_bits"
max = 128.0

# workload power at TT: release 1.4's standard cells (20.6 mW) less 10%, with its macros (26.8 mW)
[[goal]]
figure = "power_mw"
max = 45.3

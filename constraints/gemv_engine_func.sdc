# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode: scan shift and test bypasses are off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macro has only a typical view, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# weight stream and scales
set stream_inputs [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast scl_data[*] scl_valid}]
set stream_outputs [get_ports {wgt_tready scl_ready}]
set_input_delay {*}$core_edge -max 470 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 470 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# activation load
set activation_inputs [get_ports {act_tdata[*] act_tvalid act_tlast}]
set_input_delay {*}$core_edge -max 376 $activation_inputs
set_input_delay {*}$core_edge -min 0 $activation_inputs
set_output_delay {*}$core_edge -max 376 [get_ports act_tready]
set_output_delay {*}$core_edge -min 0 [get_ports act_tready]

# partial sums
set psum_outputs [get_ports {psum_tdata[*] psum_tuser[*] psum_tvalid psum_tlast}]
set_input_delay {*}$core_edge -max 376 [get_ports psum_tready]
set_input_delay {*}$core_edge -min 0 [get_ports psum_tready]
set_output_delay {*}$core_edge -max 376 $psum_outputs
set_output_delay {*}$core_edge -min 0 $psum_outputs

# reduction ring
set_input_delay {*}$core_edge -max 423 [get_ports {ring_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$core_edge -max 423 [get_ports {ring_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {ring_out[*]}]

# register ring
set_input_delay {*}$cfg_edge -max 2250 [get_ports {cfg_in_valid cfg_in_data[*]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {cfg_in_valid cfg_in_data[*]}]
set_output_delay {*}$cfg_edge -max 2250 [get_ports {cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {cfg_out_valid cfg_out_data[*]}]

# test ports, at 40% of the period as in shift
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_edge -max 376 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max 376 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_edge 0 [get_ports cfg_rst_n]

# Each reset pin is asynchronous and feeds the first flops of its two-flop
# synchronizers, which take both edges, so the path is bounded to one core
# period and not timed to a clock edge. The pins also reach the test_mode
# bypass gates, among them the register node's reset release
# (eco_tc_reset_released). With test_mode at 0 the path ends at their inputs,
# and nothing behind them is timed from the pins.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# the synchronizer resolves either edge, and the bypass gates end the path
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# clock crossings
# The clocks are asynchronous. Control passes two-flop synchronizers and the
# data behind it is held by a handshake until the synchronized toggle is seen,
# so each crossing is bounded to one core period. The bound also covers a scan
# chain's hop from a cfg_clk lockup latch, which is not used while scan_en is
# 0, and the core domain's first flop of the cfg_rst_n synchronizer, which
# the reset bound above already covers.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# the synchronizer, the held data and the unused hop make hold meaningless
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The counters and error bits cross back as snapshots held while the
# handshake completes, and the acknowledge toggle crosses through its
# synchronizer. The bound also covers a chain's hop from a core_clk lockup
# latch, which is not used while scan_en is 0, and the cfg domain's first
# flop of the core_rst_n synchronizer, which the reset bound already covers.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# as above, hold is meaningless on the held snapshots and the unused hop
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

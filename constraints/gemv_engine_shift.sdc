# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift: chains enabled, clock gates open, resets held off by test_mode
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# every port at 40% of the shift period
set core_inputs [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast scl_data[*] scl_valid
    act_tdata[*] act_tvalid act_tlast psum_tready ring_in[*] scan_in[*] scan_en test_mode core_rst_n}]
set core_outputs [get_ports {wgt_tready scl_ready act_tready psum_tdata[*] psum_tuser[*]
    psum_tvalid psum_tlast ring_out[*] scan_out[*]}]
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_rst_n}]
set cfg_outputs [get_ports {cfg_out_valid cfg_out_data[*]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$cfg_edge -max 4000 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 4000 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# The reset pins are asynchronous, and their synchronizers' first flops take
# either edge in any cycle, so those paths are bounded to one shift period
# and not checked for hold.
set reset_synchronizers [get_pins {u_core_reset.stage_first*/D u_core_reset_cfg.stage_first*/D
    u_cfg_reset.stage_first*/D u_cfg_reset_core.stage_first*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] -to $reset_synchronizers
# as above, the synchronizer resolves either edge
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}] -to $reset_synchronizers
# With test_mode high the pins also pass around the synchronizers to the
# registers' reset logic. Paths to registers of the pin's own clock are timed
# as the other inputs, and those to the other clock's registers fall under
# the crossing bounds below.

# clock crossings
# The shift clocks are asynchronous as in function. A chain crosses between
# them only after a lockup latch on the launching clock, which holds the bit
# for half a cycle, so each crossing is bounded to one shift period. The bound
# also covers the register node's functional crossings and the reset pins'
# bypass into the other clock's registers. These end on D inputs of scan
# flops, which take SI while scan_en is 1, or on the first flop of a reset
# synchronizer, which the reset bound above already covers.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# the lockup latch gives the hold margin, and the scan flops' D inputs are
# not captured
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# the same bound for chains that cross back, and for the same functional
# crossings and reset bypass into the cfg_clk registers
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# the lockup latch gives the hold margin, and the scan flops' D inputs are
# not captured
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

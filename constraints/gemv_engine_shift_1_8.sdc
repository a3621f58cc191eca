# clocks
# Both shift clocks come from one tester edge, and cfg_clk may lead or lag
# core_clk at its pin by up to 2 ns. The clocks are therefore defined on the
# same edges, and the offset is added to the uncertainty between them, so
# each lockup latch hop is timed for setup and hold at either limit.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set clock_offset 2000
set_clock_uncertainty -setup [expr {28 + $clock_offset}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold [expr {8 + $clock_offset}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup [expr {28 + $clock_offset}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {8 + $clock_offset}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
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

# reset synchronizers
# The reset pins are asynchronous, and their synchronizers' first flops take
# either edge in any cycle, so those paths are bounded to one shift period
# and not checked for hold.
set reset_synchronizers [get_pins {u_core_reset.stage_first*/D u_core_reset_cfg.stage_first*/D
    u_cfg_reset.stage_first*/D u_cfg_reset_core.stage_first*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] -to $reset_synchronizers
# as above, the synchronizer resolves either edge
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}] -to $reset_synchronizers

# reset bypass
# With test_mode high each reset pin also passes around the synchronizers to
# the register node's handshake registers of the other clock. The pin is
# asynchronous to that clock, so those paths are bounded to one shift period.
# Paths to the registers of the pin's own clock are timed as the other inputs.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks cfg_clk]
# the ends are D inputs of scan flops, which take SI while scan_en is 1
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks cfg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks core_clk]
# as above, the ends take SI or are enables of clock gates that scan_en
# holds open
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_clocks core_clk]

# register node crossings
# In function the clocks are asynchronous, so the register node's crossings
# keep a bound of one shift period here as well. The request and acknowledge
# toggles pass two-flop synchronizers.
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_config.request_toggle*] -to [get_pins u_config.u_request_sync.stage_first*/D]
# the synchronizer resolves either edge, and its first flop takes SI in shift
set_false_path -hold -from [get_cells u_config.request_toggle*] -to [get_pins u_config.u_request_sync.stage_first*/D]
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_config.acknowledge_toggle*] -to [get_pins u_config.u_acknowledge_sync.stage_first*/D]
# as above, on the acknowledgement's synchronizer
set_false_path -hold -from [get_cells u_config.acknowledge_toggle*] -to [get_pins u_config.u_acknowledge_sync.stage_first*/D]
# The command bits are held on cfg_clk until the acknowledgement returns, and
# the core_clk registers and clock gates behind them take them only on the
# synchronized request.
set_max_delay 10000 -ignore_clock_latency -from [get_cells {u_config.command_snapshot* u_config.command_clear*}] -to [get_clocks core_clk]
# held data, whose ends take SI or are enables of clock gates that scan_en
# holds open
set_false_path -hold -from [get_cells {u_config.command_snapshot* u_config.command_clear*}] -to [get_clocks core_clk]
# the snapshots are held while the register ring can read them
set_max_delay 10000 -ignore_clock_latency -from [get_cells {u_config.errors_snapshot* u_config.g_counter[*].snapshot*}] -to [get_pins u_config.out_data*/D]
# held data, and the ends take SI while scan_en is 1
set_false_path -hold -from [get_cells {u_config.errors_snapshot* u_config.g_counter[*].snapshot*}] -to [get_pins u_config.out_data*/D]

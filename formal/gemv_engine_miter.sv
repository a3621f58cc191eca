`include "register_pair.svh"

// Units other than the register node are black boxes whose outputs are the
// same free values in both copies. This holds for every unit whose inputs
// stay equal, because the unit is the same RTL in both releases or, for the
// window, proved equal on its own, so each box input is asserted equal.
`define BOX_OUTPUT(name) \
  always_comb begin \
    assume (gate.name == gold.name); \
  end

`define BOX_INPUT(label, name) \
  always_comb begin \
    label: assert (gate.name == gold.name); \
  end

module gemv_engine_miter (
  input core_clk,
  input core_rst_n,
  input cfg_clk,
  input cfg_rst_n,
  input [127:0] wgt_tdata,
  input wgt_tvalid,
  input wgt_tlast,
  input [31:0] scl_data,
  input scl_valid,
  input [31:0] act_tdata,
  input act_tvalid,
  input act_tlast,
  input psum_tready,
  input [287:0] ring_in,
  input cfg_in_valid,
  input [47:0] cfg_in_data,
  input [15:0] scan_in,
  input scan_en,
  input test_mode
);

  wire gold_wgt_tready;
  wire gold_scl_ready;
  wire gold_act_tready;
  wire [31:0] gold_psum_tdata;
  wire [4:0] gold_psum_tuser;
  wire gold_psum_tvalid;
  wire gold_psum_tlast;
  wire [287:0] gold_ring_out;
  wire gold_cfg_out_valid;
  wire [47:0] gold_cfg_out_data;
  wire [15:0] gold_scan_out;
  wire gate_wgt_tready;
  wire gate_scl_ready;
  wire gate_act_tready;
  wire [31:0] gate_psum_tdata;
  wire [4:0] gate_psum_tuser;
  wire gate_psum_tvalid;
  wire gate_psum_tlast;
  wire [287:0] gate_ring_out;
  wire gate_cfg_out_valid;
  wire [47:0] gate_cfg_out_data;
  wire [15:0] gate_scan_out;

  gold_gemv_engine #(
    .LANES(8)
  ) gold (
    .*,
    .wgt_tready(gold_wgt_tready),
    .scl_ready(gold_scl_ready),
    .act_tready(gold_act_tready),
    .psum_tdata(gold_psum_tdata),
    .psum_tuser(gold_psum_tuser),
    .psum_tvalid(gold_psum_tvalid),
    .psum_tlast(gold_psum_tlast),
    .ring_out(gold_ring_out),
    .cfg_out_valid(gold_cfg_out_valid),
    .cfg_out_data(gold_cfg_out_data),
    .scan_out(gold_scan_out)
  );

  gemv_engine #(
    .LANES(8)
  ) gate (
    .*,
    .wgt_tready(gate_wgt_tready),
    .scl_ready(gate_scl_ready),
    .act_tready(gate_act_tready),
    .psum_tdata(gate_psum_tdata),
    .psum_tuser(gate_psum_tuser),
    .psum_tvalid(gate_psum_tvalid),
    .psum_tlast(gate_psum_tlast),
    .ring_out(gate_ring_out),
    .cfg_out_valid(gate_cfg_out_valid),
    .cfg_out_data(gate_cfg_out_data),
    .scan_out(gate_scan_out)
  );

  // Both copies power up in the same unknown state. A trace from reset
  // holds every reset for four rising edges of each clock, which the reset
  // synchronizers need, and then leaves it free. The register pairs are
  // taken as equal until then.
  wire first;

  formal_start u_start (
    .first(first)
  );

`ifdef FORMAL_FROM_RESET
  reg [2:0] core_edges = 3'd0;
  reg [2:0] cfg_edges = 3'd0;

  always @(posedge core_clk) begin
    if (core_edges != 3'd4) begin
      core_edges <= core_edges + 3'd1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_edges != 3'd4) begin
      cfg_edges <= cfg_edges + 3'd1;
    end
  end

  wire start = (core_edges != 3'd4) || (cfg_edges != 3'd4);

  always_comb begin
    if (start) begin
      assume (!core_rst_n && !cfg_rst_n);
    end
  end
`else
  wire start = first;
`endif

  // reset synchronizers
  `REGISTER_PAIR(core_reset_first, u_core_reset.stage_first)
  `REGISTER_PAIR(core_reset_second, u_core_reset.stage_second)
  `REGISTER_PAIR(core_reset_cfg_first, u_core_reset_cfg.stage_first)
  `REGISTER_PAIR(core_reset_cfg_second, u_core_reset_cfg.stage_second)
  `REGISTER_PAIR(cfg_reset_first, u_cfg_reset.stage_first)
  `REGISTER_PAIR(cfg_reset_second, u_cfg_reset.stage_second)
  `REGISTER_PAIR(cfg_reset_core_first, u_cfg_reset_core.stage_first)
  `REGISTER_PAIR(cfg_reset_core_second, u_cfg_reset_core.stage_second)

  // register node
  `REGISTER_PAIR(config_scratch, u_config.scratch)
  `REGISTER_PAIR(config_request_toggle, u_config.request_toggle)
  `REGISTER_PAIR(config_busy, u_config.busy)
  `REGISTER_PAIR(config_snapped, u_config.snapped)
  `REGISTER_PAIR(config_command_snapshot, u_config.command_snapshot)
  `REGISTER_PAIR(config_command_clear, u_config.command_clear)
  `REGISTER_PAIR(config_acknowledge_sync_first, u_config.u_acknowledge_sync.stage_first)
  `REGISTER_PAIR(config_acknowledge_sync_second, u_config.u_acknowledge_sync.stage_second)
  `REGISTER_PAIR(config_out_valid, u_config.out_valid)
  `REGISTER_PAIR(config_out_data, u_config.out_data)
  `REGISTER_PAIR(config_request_sync_first, u_config.u_request_sync.stage_first)
  `REGISTER_PAIR(config_request_sync_second, u_config.u_request_sync.stage_second)
  `REGISTER_PAIR(config_acknowledge_toggle, u_config.acknowledge_toggle)
  `REGISTER_PAIR(config_errors, u_config.errors)
  `REGISTER_PAIR(config_errors_snapshot, u_config.errors_snapshot)

  genvar counter;

  for (counter = 0; counter < 7; counter = counter + 1) begin : g_counter_pair
    `REGISTER_PAIR(count, u_config.g_counter[counter].count)
    `REGISTER_PAIR(snapshot, u_config.g_counter[counter].snapshot)
  end

  // the clock gates' test enable is scan_en in every unit
  always_comb begin
    config_test_en: assert (gate.u_config.test_en == scan_en);
  end

  // ring_segment
  `BOX_INPUT(ring_clk, u_ring.clk)
  `BOX_INPUT(ring_ring_in, u_ring.ring_in)
  `BOX_OUTPUT(u_ring.ring_out)

  // tile_control
  `BOX_INPUT(control_clk, u_control.clk)
  `BOX_INPUT(control_rst_n, u_control.rst_n)
  `BOX_INPUT(control_pending_valid, u_control.pending_valid)
  `BOX_INPUT(control_pending_bank, u_control.pending_bank)
  `BOX_INPUT(control_bank_loaded, u_control.bank_loaded)
  `BOX_INPUT(control_window_short, u_control.window_short)
  `BOX_INPUT(control_scale_short, u_control.scale_short)
  `BOX_INPUT(control_output_short, u_control.output_short)
  `BOX_INPUT(control_drain_busy, u_control.drain_busy)
  `BOX_INPUT(control_output_busy, u_control.output_busy)
  `BOX_INPUT(control_read_column, u_control.read_column)
  `BOX_OUTPUT(u_control.step_next)
  `BOX_OUTPUT(u_control.load_next)
  `BOX_OUTPUT(u_control.read_next)
  `BOX_OUTPUT(u_control.advance_next)
  `BOX_OUTPUT(u_control.tables_free)
  `BOX_OUTPUT(u_control.tile_start)
  `BOX_OUTPUT(u_control.tile_end)
  `BOX_OUTPUT(u_control.ev_busy)
  `BOX_OUTPUT(u_control.ev_advance)
  `BOX_OUTPUT(u_control.ev_stall_window)
  `BOX_OUTPUT(u_control.ev_stall_bank)
  `BOX_OUTPUT(u_control.ev_stall_scale)
  `BOX_OUTPUT(u_control.ev_stall_output)

  // stream_window
  `BOX_INPUT(window_clk, u_window.clk)
  `BOX_INPUT(window_rst_n, u_window.rst_n)
  `BOX_INPUT(window_test_en, u_window.test_en)
  `BOX_INPUT(window_wgt_tdata, u_window.wgt_tdata)
  `BOX_INPUT(window_wgt_tvalid, u_window.wgt_tvalid)
  `BOX_INPUT(window_wgt_tlast, u_window.wgt_tlast)
  `BOX_OUTPUT(u_window.wgt_tready)
  `BOX_INPUT(window_requests, u_window.requests)
  `BOX_INPUT(window_grant_next, u_window.grant_next)
  `BOX_INPUT(window_load_next, u_window.load_next)
  `BOX_INPUT(window_tile_end, u_window.tile_end)
  `BOX_INPUT(window_tables_free, u_window.tables_free)
  `BOX_OUTPUT(u_window.refill_words)
  `BOX_OUTPUT(u_window.pending_valid)
  `BOX_OUTPUT(u_window.pending_tensor)
  `BOX_OUTPUT(u_window.pending_bank)
  `BOX_OUTPUT(u_window.pending_release)
  `BOX_OUTPUT(u_window.pending_states)
  `BOX_OUTPUT(u_window.table_write)
  `BOX_OUTPUT(u_window.table_address)
  `BOX_OUTPUT(u_window.table_data)
  `BOX_OUTPUT(u_window.table_flags)
  `BOX_OUTPUT(u_window.window_short)
  `BOX_OUTPUT(u_window.record_type_error)
  `BOX_OUTPUT(u_window.wgt_last_error)
  `BOX_OUTPUT(u_window.refill_count_error)

  // activation_banks
  `BOX_INPUT(banks_clk, u_banks.clk)
  `BOX_INPUT(banks_rst_n, u_banks.rst_n)
  `BOX_INPUT(banks_test_en, u_banks.test_en)
  `BOX_INPUT(banks_act_tdata, u_banks.act_tdata)
  `BOX_INPUT(banks_act_tvalid, u_banks.act_tvalid)
  `BOX_INPUT(banks_act_tlast, u_banks.act_tlast)
  `BOX_OUTPUT(u_banks.act_tready)
  `BOX_INPUT(banks_advance_next, u_banks.advance_next)
  `BOX_INPUT(banks_read_next, u_banks.read_next)
  `BOX_INPUT(banks_load_next, u_banks.load_next)
  `BOX_INPUT(banks_tile_bank, u_banks.tile_bank)
  `BOX_INPUT(banks_tile_release, u_banks.tile_release)
  `BOX_OUTPUT(u_banks.bank_loaded)
  `BOX_OUTPUT(u_banks.broadcast_word)
  `BOX_OUTPUT(u_banks.broadcast_valid)
  `BOX_OUTPUT(u_banks.broadcast_first)
  `BOX_OUTPUT(u_banks.broadcast_last)
  `BOX_OUTPUT(u_banks.broadcast_tile_last)
  `BOX_OUTPUT(u_banks.read_column)
  `BOX_OUTPUT(u_banks.act_last_error)

  // scale_fifo
  `BOX_INPUT(scales_clk, u_scales.clk)
  `BOX_INPUT(scales_rst_n, u_scales.rst_n)
  `BOX_INPUT(scales_test_en, u_scales.test_en)
  `BOX_INPUT(scales_scl_data, u_scales.scl_data)
  `BOX_INPUT(scales_scl_valid, u_scales.scl_valid)
  `BOX_OUTPUT(u_scales.scl_ready)
  `BOX_INPUT(scales_pop, u_scales.pop)
  `BOX_INPUT(scales_lane, u_scales.lane)
  `BOX_OUTPUT(u_scales.scale)
  `BOX_OUTPUT(u_scales.count)

  // drain
  `BOX_INPUT(drain_clk, u_drain.clk)
  `BOX_INPUT(drain_rst_n, u_drain.rst_n)
  `BOX_INPUT(drain_test_en, u_drain.test_en)
  `BOX_INPUT(drain_advance_next, u_drain.advance_next)
  `BOX_INPUT(drain_broadcast_valid, u_drain.broadcast_valid)
  `BOX_INPUT(drain_broadcast_last, u_drain.broadcast_last)
  `BOX_INPUT(drain_broadcast_tile_last, u_drain.broadcast_tile_last)
  `BOX_INPUT(drain_chain_east, u_drain.chain_east)
  `BOX_INPUT(drain_scale, u_drain.scale)
  `BOX_INPUT(drain_scale_count, u_drain.scale_count)
  `BOX_OUTPUT(u_drain.scale_lane)
  `BOX_OUTPUT(u_drain.scale_pop)
  `BOX_INPUT(drain_output_busy, u_drain.output_busy)
  `BOX_OUTPUT(u_drain.output_claim)
  `BOX_OUTPUT(u_drain.result_write)
  `BOX_OUTPUT(u_drain.result_index)
  `BOX_OUTPUT(u_drain.result_data)
  `BOX_OUTPUT(u_drain.scale_short)
  `BOX_OUTPUT(u_drain.output_short)
  `BOX_OUTPUT(u_drain.busy)

  // result_stream
  `BOX_INPUT(results_clk, u_results.clk)
  `BOX_INPUT(results_rst_n, u_results.rst_n)
  `BOX_INPUT(results_test_en, u_results.test_en)
  `BOX_INPUT(results_claim, u_results.claim)
  `BOX_INPUT(results_write, u_results.write)
  `BOX_INPUT(results_write_index, u_results.write_index)
  `BOX_INPUT(results_write_data, u_results.write_data)
  `BOX_OUTPUT(u_results.busy)
  `BOX_OUTPUT(u_results.psum_tdata)
  `BOX_OUTPUT(u_results.psum_tuser)
  `BOX_OUTPUT(u_results.psum_tvalid)
  `BOX_OUTPUT(u_results.psum_tlast)
  `BOX_INPUT(results_psum_tready, u_results.psum_tready)
  `BOX_OUTPUT(u_results.tile_done)

  genvar lane;

  for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
    `BOX_INPUT(decode_clk, u_lane[lane].u_decode.clk)
    `BOX_INPUT(decode_rst_n, u_lane[lane].u_decode.rst_n)
    `BOX_INPUT(decode_test_en, u_lane[lane].u_decode.test_en)
    `BOX_INPUT(decode_step_next, u_lane[lane].u_decode.step_next)
    `BOX_INPUT(decode_load_next, u_lane[lane].u_decode.load_next)
    `BOX_INPUT(decode_initial_states, u_lane[lane].u_decode.initial_states)
    `BOX_INPUT(decode_initial_tensor, u_lane[lane].u_decode.initial_tensor)
    `BOX_INPUT(decode_refill_word, u_lane[lane].u_decode.refill_word)
    `BOX_INPUT(decode_table_write, u_lane[lane].u_decode.table_write)
    `BOX_INPUT(decode_table_address, u_lane[lane].u_decode.table_address)
    `BOX_INPUT(decode_table_data, u_lane[lane].u_decode.table_data)
    `BOX_OUTPUT(u_lane[lane].u_decode.request)
    `BOX_OUTPUT(u_lane[lane].u_decode.weight)
    `BOX_INPUT(mac_clk, u_lane[lane].u_mac.clk)
    `BOX_INPUT(mac_rst_n, u_lane[lane].u_mac.rst_n)
    `BOX_INPUT(mac_test_en, u_lane[lane].u_mac.test_en)
    `BOX_INPUT(mac_advance_next, u_lane[lane].u_mac.advance_next)
    `BOX_INPUT(mac_weight, u_lane[lane].u_mac.weight)
    `BOX_INPUT(mac_activation, u_lane[lane].u_mac.activation)
    `BOX_INPUT(mac_column_valid, u_lane[lane].u_mac.column_valid)
    `BOX_INPUT(mac_group_first, u_lane[lane].u_mac.group_first)
    `BOX_INPUT(mac_group_last, u_lane[lane].u_mac.group_last)
    `BOX_INPUT(mac_chain_in, u_lane[lane].u_mac.chain_in)
    `BOX_OUTPUT(u_lane[lane].u_mac.chain_out)
    `BOX_OUTPUT(u_lane[lane].u_mac.group_end)
  end

  // outputs
  always_comb begin
    output_wgt_tready: assert (gate_wgt_tready == gold_wgt_tready);
    output_scl_ready: assert (gate_scl_ready == gold_scl_ready);
    output_act_tready: assert (gate_act_tready == gold_act_tready);
    output_psum_tdata: assert (gate_psum_tdata == gold_psum_tdata);
    output_psum_tuser: assert (gate_psum_tuser == gold_psum_tuser);
    output_psum_tvalid: assert (gate_psum_tvalid == gold_psum_tvalid);
    output_psum_tlast: assert (gate_psum_tlast == gold_psum_tlast);
    output_ring_out: assert (gate_ring_out == gold_ring_out);
    output_cfg_out_valid: assert (gate_cfg_out_valid == gold_cfg_out_valid);
    output_cfg_out_data: assert (gate_cfg_out_data == gold_cfg_out_data);
    output_scan_out: assert (gate_scan_out == gold_scan_out);
  end

endmodule

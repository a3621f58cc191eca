`include "register_pair.svh"

module config_node_miter (
  input cfg_clk,
  input cfg_rst_n,
  input cfg_core_rst_n,
  input cfg_in_valid,
  input [47:0] cfg_in_data,
  input core_clk,
  input core_rst_n,
  input core_cfg_rst_n,
  input ev_busy,
  input ev_advance,
  input ev_stall_window,
  input ev_stall_bank,
  input ev_stall_scale,
  input ev_stall_output,
  input ev_tile_done,
  input err_record_type,
  input err_wgt_last,
  input err_act_last,
  input err_table_count,
  input err_refill_count,
  input test_en
);

  wire gold_cfg_out_valid;
  wire [47:0] gold_cfg_out_data;
  wire gate_cfg_out_valid;
  wire [47:0] gate_cfg_out_data;

  gold_config_node gold (
    .*,
    .cfg_out_valid(gold_cfg_out_valid),
    .cfg_out_data(gold_cfg_out_data)
  );

  config_node gate (
    .*,
    .cfg_out_valid(gate_cfg_out_valid),
    .cfg_out_data(gate_cfg_out_data)
  );

  // Both copies power up in the same unknown state. A trace from reset
  // holds every reset for two rising edges of each clock and then leaves
  // it free. The register pairs are taken as equal until then.
  wire first;

  formal_start u_start (
    .first(first)
  );

`ifdef FORMAL_FROM_RESET
  reg [1:0] core_edges = 2'd0;
  reg [1:0] cfg_edges = 2'd0;

  always @(posedge core_clk) begin
    if (core_edges != 2'd2) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_edges != 2'd2) begin
      cfg_edges <= cfg_edges + 2'd1;
    end
  end

  wire start = (core_edges != 2'd2) || (cfg_edges != 2'd2);

  always_comb begin
    if (start) begin
      assume (!cfg_rst_n && !cfg_core_rst_n && !core_rst_n && !core_cfg_rst_n);
    end
  end
`else
  wire start = first;
`endif

  // cfg_clk registers
  `REGISTER_PAIR(scratch, scratch)
  `REGISTER_PAIR(request_toggle, request_toggle)
  `REGISTER_PAIR(busy, busy)
  `REGISTER_PAIR(snapped, snapped)
  `REGISTER_PAIR(command_snapshot, command_snapshot)
  `REGISTER_PAIR(command_clear, command_clear)
  `REGISTER_PAIR(acknowledge_sync_first, u_acknowledge_sync.stage_first)
  `REGISTER_PAIR(acknowledge_sync_second, u_acknowledge_sync.stage_second)
  `REGISTER_PAIR(out_valid, out_valid)
  `REGISTER_PAIR(out_data, out_data)

  // core_clk registers
  `REGISTER_PAIR(request_sync_first, u_request_sync.stage_first)
  `REGISTER_PAIR(request_sync_second, u_request_sync.stage_second)
  `REGISTER_PAIR(acknowledge_toggle, acknowledge_toggle)
  `REGISTER_PAIR(errors, errors)
  `REGISTER_PAIR(errors_snapshot, errors_snapshot)

  genvar counter;

  for (counter = 0; counter < 7; counter = counter + 1) begin : g_counter_pair
    `REGISTER_PAIR(count, g_counter[counter].count)
    `REGISTER_PAIR(snapshot, g_counter[counter].snapshot)
  end

  // outputs
  always_comb begin
    output_cfg_out_valid: assert (gate_cfg_out_valid == gold_cfg_out_valid);
    output_cfg_out_data: assert (gate_cfg_out_data == gold_cfg_out_data);
  end

endmodule

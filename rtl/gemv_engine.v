module gemv_engine #(
  parameter LANES = 8
) (
  input core_clk,
  input core_rst_n,
  input cfg_clk,
  input cfg_rst_n,
  input [127:0] wgt_tdata,
  input wgt_tvalid,
  input wgt_tlast,
  output wgt_tready,
  input [31:0] scl_data,
  input scl_valid,
  output scl_ready,
  input [31:0] act_tdata,
  input act_tvalid,
  input act_tlast,
  output act_tready,
  output [31:0] psum_tdata,
  output [4:0] psum_tuser,
  output psum_tvalid,
  output psum_tlast,
  input psum_tready,
  input [287:0] ring_in,
  output [287:0] ring_out,
  input cfg_in_valid,
  input [47:0] cfg_in_data,
  output cfg_out_valid,
  output [47:0] cfg_out_data,
  input [15:0] scan_in,
  output [15:0] scan_out,
  input scan_en,
  input test_mode
);

  // scan chains are stitched after the floorplan
  assign scan_out = 16'd0;

  // resets, each synchronized into both domains
  wire core_rst_sync_n;
  wire cfg_rst_sync_n;
  wire core_cfg_rst_n;
  wire cfg_core_rst_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n)
  );

  reset_sync u_core_reset_cfg (
    .clk(cfg_clk),
    .rst_n_async(core_rst_n),
    .test_mode(test_mode),
    .rst_n(cfg_core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n_async(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n(cfg_rst_sync_n)
  );

  reset_sync u_cfg_reset_core (
    .clk(core_clk),
    .rst_n_async(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n(core_cfg_rst_n)
  );

  // reduction-ring pass-through
  ring_segment #(
    .WIDTH(288)
  ) u_ring (
    .clk(core_clk),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // control
  wire step_next;
  wire load_next;
  wire read_next;
  wire advance_next;
  wire tables_free;
  wire window_short;
  wire scale_short;
  wire output_short;
  wire drain_busy;
  wire output_busy;
  wire [7:0] read_column;
  wire ev_busy;
  wire ev_advance;
  wire ev_stall_window;
  wire ev_stall_bank;
  wire ev_stall_scale;
  wire ev_stall_output;
  wire ev_tile_done;

  wire pending_valid;
  wire pending_tensor;
  wire pending_bank;
  wire pending_release;
  wire [1:0] bank_loaded;

  tile_control u_control (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .pending_valid(pending_valid),
    .pending_bank(pending_bank),
    .bank_loaded(bank_loaded),
    .window_short(window_short),
    .scale_short(scale_short),
    .output_short(output_short),
    .drain_busy(drain_busy),
    .output_busy(output_busy),
    .read_column(read_column),
    .step_next(step_next),
    .load_next(load_next),
    .read_next(read_next),
    .advance_next(advance_next),
    .tables_free(tables_free),
    .ev_busy(ev_busy),
    .ev_advance(ev_advance),
    .ev_stall_window(ev_stall_window),
    .ev_stall_bank(ev_stall_bank),
    .ev_stall_scale(ev_stall_scale),
    .ev_stall_output(ev_stall_output)
  );

  // weight stream and refill window
  wire [LANES-1:0] requests;
  wire [16*LANES-1:0] refill_words;
  wire [16*LANES-1:0] pending_states;
  wire table_write;
  wire [7:0] table_address;
  wire [31:0] table_data;
  wire err_record_type;
  wire err_wgt_last;
  wire err_act_last;

  stream_window #(
    .LANES(LANES)
  ) u_window (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_en(scan_en),
    .wgt_tdata(wgt_tdata),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tlast(wgt_tlast),
    .wgt_tready(wgt_tready),
    .requests(requests),
    .grant_next(read_next),
    .load_next(load_next),
    .tables_free(tables_free),
    .refill_words(refill_words),
    .pending_valid(pending_valid),
    .pending_tensor(pending_tensor),
    .pending_bank(pending_bank),
    .pending_release(pending_release),
    .pending_states(pending_states),
    .table_write(table_write),
    .table_address(table_address),
    .table_data(table_data),
    .window_short(window_short),
    .record_type_error(err_record_type),
    .wgt_last_error(err_wgt_last)
  );

  // activation banks and broadcast
  wire [31:0] broadcast_word;
  wire broadcast_valid;
  wire broadcast_first;
  wire broadcast_last;
  wire broadcast_tile_last;

  activation_banks u_banks (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_en(scan_en),
    .act_tdata(act_tdata),
    .act_tvalid(act_tvalid),
    .act_tlast(act_tlast),
    .act_tready(act_tready),
    .advance_next(advance_next),
    .read_next(read_next),
    .load_next(load_next),
    .tile_bank(pending_bank),
    .tile_release(pending_release),
    .bank_loaded(bank_loaded),
    .broadcast_word(broadcast_word),
    .broadcast_valid(broadcast_valid),
    .broadcast_first(broadcast_first),
    .broadcast_last(broadcast_last),
    .broadcast_tile_last(broadcast_tile_last),
    .read_column(read_column),
    .act_last_error(err_act_last)
  );

  // lanes, west to east, each with its table macro and MACs
  wire [17*(LANES+1)-1:0] chain;
  wire [LANES-1:0] group_end;

  assign chain[16:0] = 17'd0;

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : u_lane
      wire [3:0] weight;

      decode_lane u_decode (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .test_en(scan_en),
        .step_next(step_next),
        .load_next(load_next),
        .initial_states(pending_states[16*i +: 16]),
        .initial_tensor(pending_tensor),
        .refill_word(refill_words[16*i +: 16]),
        .table_write(table_write),
        .table_address(table_address),
        .table_data(table_data),
        .request(requests[i]),
        .weight(weight)
      );

      mac_lane u_mac (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .test_en(scan_en),
        .advance_next(advance_next),
        .weight(weight),
        .activation(broadcast_word),
        .column_valid(broadcast_valid),
        .group_first(broadcast_first),
        .group_last(broadcast_last),
        .chain_in(chain[17*i +: 17]),
        .chain_out(chain[17*(i+1) +: 17]),
        .group_end(group_end[i])
      );
    end
  endgenerate

  // scales and drain
  wire [15:0] scale;
  wire [5:0] scale_count;
  wire [2:0] scale_lane;
  wire scale_pop;
  wire output_claim;
  wire result_write;
  wire [4:0] result_index;
  wire [31:0] result_data;

  scale_fifo #(
    .LANES(LANES)
  ) u_scales (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_en(scan_en),
    .scl_data(scl_data),
    .scl_valid(scl_valid),
    .scl_ready(scl_ready),
    .pop(scale_pop),
    .lane(scale_lane),
    .scale(scale),
    .count(scale_count)
  );

  drain #(
    .LANES(LANES)
  ) u_drain (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_en(scan_en),
    .advance_next(advance_next),
    .broadcast_valid(broadcast_valid),
    .broadcast_last(broadcast_last),
    .broadcast_tile_last(broadcast_tile_last),
    .chain_east(chain[17*LANES +: 17]),
    .scale(scale),
    .scale_count(scale_count),
    .scale_lane(scale_lane),
    .scale_pop(scale_pop),
    .output_busy(output_busy),
    .output_claim(output_claim),
    .result_write(result_write),
    .result_index(result_index),
    .result_data(result_data),
    .scale_short(scale_short),
    .output_short(output_short),
    .busy(drain_busy)
  );

  result_stream #(
    .LANES(LANES)
  ) u_results (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_en(scan_en),
    .claim(output_claim),
    .write(result_write),
    .write_index(result_index),
    .write_data(result_data),
    .busy(output_busy),
    .psum_tdata(psum_tdata),
    .psum_tuser(psum_tuser),
    .psum_tvalid(psum_tvalid),
    .psum_tlast(psum_tlast),
    .psum_tready(psum_tready),
    .tile_done(ev_tile_done)
  );

  // register ring node, registers and counters
  config_node #(
    .LANES(LANES)
  ) u_config (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .cfg_core_rst_n(cfg_core_rst_n),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .core_cfg_rst_n(core_cfg_rst_n),
    .ev_busy(ev_busy),
    .ev_advance(ev_advance),
    .ev_stall_window(ev_stall_window),
    .ev_stall_bank(ev_stall_bank),
    .ev_stall_scale(ev_stall_scale),
    .ev_stall_output(ev_stall_output),
    .ev_tile_done(ev_tile_done),
    .err_record_type(err_record_type),
    .err_wgt_last(err_wgt_last),
    .err_act_last(err_act_last)
  );

  // every lane ends each group in the same cycle
  always @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert ((group_end == {LANES{1'b0}}) || (group_end == {LANES{1'b1}}));
    end
  end

endmodule

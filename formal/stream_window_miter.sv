`include "register_pair.svh"

module stream_window_miter (
  input clk,
  input rst_n,
  input test_en,
  input [127:0] wgt_tdata,
  input wgt_tvalid,
  input wgt_tlast,
  input [7:0] requests,
  input grant_next,
  input load_next,
  input tile_end,
  input tables_free
);

  wire gold_wgt_tready;
  wire [127:0] gold_refill_words;
  wire gold_pending_valid;
  wire gold_pending_tensor;
  wire gold_pending_bank;
  wire gold_pending_release;
  wire [127:0] gold_pending_states;
  wire gold_table_write;
  wire [7:0] gold_table_address;
  wire [31:0] gold_table_data;
  wire [1:0] gold_table_flags;
  wire gold_window_short;
  wire gold_record_type_error;
  wire gold_wgt_last_error;
  wire gold_refill_count_error;

  wire gate_wgt_tready;
  wire [127:0] gate_refill_words;
  wire gate_pending_valid;
  wire gate_pending_tensor;
  wire gate_pending_bank;
  wire gate_pending_release;
  wire [127:0] gate_pending_states;
  wire gate_table_write;
  wire [7:0] gate_table_address;
  wire [31:0] gate_table_data;
  wire [1:0] gate_table_flags;
  wire gate_window_short;
  wire gate_record_type_error;
  wire gate_wgt_last_error;
  wire gate_refill_count_error;

  gold_stream_window #(
    .LANES(8)
  ) gold (
    .*,
    .wgt_tready(gold_wgt_tready),
    .refill_words(gold_refill_words),
    .pending_valid(gold_pending_valid),
    .pending_tensor(gold_pending_tensor),
    .pending_bank(gold_pending_bank),
    .pending_release(gold_pending_release),
    .pending_states(gold_pending_states),
    .table_write(gold_table_write),
    .table_address(gold_table_address),
    .table_data(gold_table_data),
    .table_flags(gold_table_flags),
    .window_short(gold_window_short),
    .record_type_error(gold_record_type_error),
    .wgt_last_error(gold_wgt_last_error),
    .refill_count_error(gold_refill_count_error)
  );

  stream_window #(
    .LANES(8)
  ) gate (
    .*,
    .wgt_tready(gate_wgt_tready),
    .refill_words(gate_refill_words),
    .pending_valid(gate_pending_valid),
    .pending_tensor(gate_pending_tensor),
    .pending_bank(gate_pending_bank),
    .pending_release(gate_pending_release),
    .pending_states(gate_pending_states),
    .table_write(gate_table_write),
    .table_address(gate_table_address),
    .table_data(gate_table_data),
    .table_flags(gate_table_flags),
    .window_short(gate_window_short),
    .record_type_error(gate_record_type_error),
    .wgt_last_error(gate_wgt_last_error),
    .refill_count_error(gate_refill_count_error)
  );

  // Both copies power up in the same unknown state. A trace from reset
  // holds the reset for two rising clock edges and then leaves it free. The
  // register pairs are taken as equal until then.
  wire first;

  formal_start u_start (
    .first(first)
  );

`ifdef FORMAL_FROM_RESET
  reg [1:0] edges = 2'd0;

  always @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  wire start = edges != 2'd2;

  always_comb begin
    if (start) begin
      assume (!rst_n);
    end
  end
`else
  wire start = first;
`endif

  // register pairs
  `REGISTER_PAIR(ingress_read_q, ingress_read_q)
  `REGISTER_PAIR(ingress_write_q, ingress_write_q)
  `REGISTER_PAIR(ingress_count_q, ingress_count_q)
  `REGISTER_PAIR(ready_q, ready_q)
  `REGISTER_PAIR(parse_q, parse_q)
  `REGISTER_PAIR(beats_left_q, beats_left_q)
  `REGISTER_PAIR(table_beat_q, table_beat_q)
  `REGISTER_PAIR(table_word_q, table_word_q)
  `REGISTER_PAIR(pending_valid_q, pending_valid_q)
  `REGISTER_PAIR(pending_tensor_q, pending_tensor_q)
  `REGISTER_PAIR(pending_bank_q, pending_bank_q)
  `REGISTER_PAIR(pending_release_q, pending_release_q)
  `REGISTER_PAIR(pending_words_q, pending_words_q)
  `REGISTER_PAIR(pending_states_q, pending_states_q)
  `REGISTER_PAIR(type_error_q, type_error_q)
  `REGISTER_PAIR(last_error_q, last_error_q)
  `REGISTER_PAIR(load_q, load_q)
  `REGISTER_PAIR(grant_q, grant_q)
  `REGISTER_PAIR(table_write_q, table_write_q)
  `REGISTER_PAIR(table_address_q, table_address_q)
  `REGISTER_PAIR(table_data_q, table_data_q)
  `REGISTER_PAIR(table_flags_q, table_flags_q)
  `REGISTER_PAIR(tail_q, tail_q)
  `REGISTER_PAIR(head_q, head_q)
  `REGISTER_PAIR(level_q, level_q)
  `REGISTER_PAIR(remaining_q, remaining_q)
  `REGISTER_PAIR(near_q, near_q)
  `REGISTER_PAIR(load_slot_q, load_slot_q)
  `REGISTER_PAIR(load_cut_q, load_cut_q)
  `REGISTER_PAIR(below_q, below_q)
  `REGISTER_PAIR(under_near_q, under_near_q)
  `REGISTER_PAIR(under_near_pushed_q, under_near_pushed_q)
  `REGISTER_PAIR(request_count_q, request_count_q)
  `REGISTER_PAIR(word_limit_q, word_limit_q)
  `REGISTER_PAIR(record_short_q, record_short_q)
  `REGISTER_PAIR(refill_error_q, refill_error_q)
  `REGISTER_PAIR(word_q, word_q)

  genvar index;

  for (index = 0; index < 2; index = index + 1) begin : g_ingress_pair
    `REGISTER_PAIR(beat_q, u_ingress[index].beat_q)
  end

  for (index = 0; index < 4; index = index + 1) begin : g_slot_pair
    `REGISTER_PAIR(words_q, u_slot_write[index].words_q)
    `REGISTER_PAIR(slot_select_q, slot_select_q[index])
    `REGISTER_PAIR(rotate_select_q, rotate_select_q[index])
  end

  // outputs
  always_comb begin
    output_wgt_tready: assert (gate_wgt_tready == gold_wgt_tready);
    output_refill_words: assert (gate_refill_words == gold_refill_words);
    output_pending_valid: assert (gate_pending_valid == gold_pending_valid);
    output_pending_tensor: assert (gate_pending_tensor == gold_pending_tensor);
    output_pending_bank: assert (gate_pending_bank == gold_pending_bank);
    output_pending_release: assert (gate_pending_release == gold_pending_release);
    output_pending_states: assert (gate_pending_states == gold_pending_states);
    output_table_write: assert (gate_table_write == gold_table_write);
    output_table_address: assert (gate_table_address == gold_table_address);
    output_table_data: assert (gate_table_data == gold_table_data);
    output_table_flags: assert (gate_table_flags == gold_table_flags);
    output_window_short: assert (gate_window_short == gold_window_short);
    output_record_type_error: assert (gate_record_type_error == gold_record_type_error);
    output_wgt_last_error: assert (gate_wgt_last_error == gold_wgt_last_error);
    output_refill_count_error: assert (gate_refill_count_error == gold_refill_count_error);
  end

endmodule

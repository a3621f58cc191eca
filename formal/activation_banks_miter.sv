`include "register_pair.svh"

// The bank macros are boxes whose read words are the same free values in
// both copies. That holds while both copies drive them alike, so their pins
// are asserted equal at every step.
`define MACRO_PINS(label, name) \
  always_comb begin \
    assume (gate.name.rd_out == gold.name.rd_out); \
    label``_clk: assert (gate.name.clk == gold.name.clk); \
    label``_ce_in: assert (gate.name.ce_in == gold.name.ce_in); \
    label``_we_in: assert (gate.name.we_in == gold.name.we_in); \
    label``_addr_in: assert (gate.name.addr_in == gold.name.addr_in); \
    label``_wd_in: assert (gate.name.wd_in == gold.name.wd_in); \
  end

module activation_banks_miter (
  input clk,
  input rst_n,
  input test_en,
  input [31:0] act_tdata,
  input act_tvalid,
  input act_tlast,
  input advance_next,
  input read_next,
  input load_next,
  input tile_bank,
  input tile_release
);

  wire gold_act_tready;
  wire [1:0] gold_bank_loaded;
  wire [31:0] gold_broadcast_word;
  wire gold_broadcast_valid;
  wire gold_broadcast_first;
  wire gold_broadcast_last;
  wire gold_broadcast_tile_last;
  wire [7:0] gold_read_column;
  wire gold_act_last_error;

  wire gate_act_tready;
  wire [1:0] gate_bank_loaded;
  wire [31:0] gate_broadcast_word;
  wire gate_broadcast_valid;
  wire gate_broadcast_first;
  wire gate_broadcast_last;
  wire gate_broadcast_tile_last;
  wire [7:0] gate_read_column;
  wire gate_act_last_error;

  gold_activation_banks gold (
    .*,
    .act_tready(gold_act_tready),
    .bank_loaded(gold_bank_loaded),
    .broadcast_word(gold_broadcast_word),
    .broadcast_valid(gold_broadcast_valid),
    .broadcast_first(gold_broadcast_first),
    .broadcast_last(gold_broadcast_last),
    .broadcast_tile_last(gold_broadcast_tile_last),
    .read_column(gold_read_column),
    .act_last_error(gold_act_last_error)
  );

  activation_banks gate (
    .*,
    .act_tready(gate_act_tready),
    .bank_loaded(gate_bank_loaded),
    .broadcast_word(gate_broadcast_word),
    .broadcast_valid(gate_broadcast_valid),
    .broadcast_first(gate_broadcast_first),
    .broadcast_last(gate_broadcast_last),
    .broadcast_tile_last(gate_broadcast_tile_last),
    .read_column(gate_read_column),
    .act_last_error(gate_act_last_error)
  );

  // Both copies power up in the same unknown state. A trace from reset
  // holds the reset for two rising clock edges and then releases it. The
  // register pairs are taken as equal until the release.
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
    end else begin
      assume (rst_n);
    end
  end
`else
  wire start = first;
`endif

  // loader
  `REGISTER_PAIR(ready_q, ready_q)
  `REGISTER_PAIR(write_q, write_q)
  `REGISTER_PAIR(write_data_q, write_data_q)
  `REGISTER_PAIR(write_address_q, write_address_q)
  `REGISTER_PAIR(write_bank_q, write_bank_q)
  `REGISTER_PAIR(write_final_q, write_final_q)
  `REGISTER_PAIR(load_bank_q, load_bank_q)
  `REGISTER_PAIR(load_count_q, load_count_q)
  `REGISTER_PAIR(loaded_q, loaded_q)
  `REGISTER_PAIR(error_q, error_q)

  // column read and broadcast
  `REGISTER_PAIR(advance_q, advance_q)
  `REGISTER_PAIR(read_q, read_q)
  `REGISTER_PAIR(tile_load_q, tile_load_q)
  `REGISTER_PAIR(tile_bank_q, tile_bank_q)
  `REGISTER_PAIR(tile_release_q, tile_release_q)
  `REGISTER_PAIR(column_q, column_q)
  `REGISTER_PAIR(stage_valid_q, stage_valid_q)
  `REGISTER_PAIR(stage_column_q, stage_column_q)
  `REGISTER_PAIR(stage_bank_q, stage_bank_q)
  `REGISTER_PAIR(stage_release_q, stage_release_q)
  `REGISTER_PAIR(word_q, word_q)
  `REGISTER_PAIR(valid_q, valid_q)
  `REGISTER_PAIR(first_q, first_q)
  `REGISTER_PAIR(last_q, last_q)
  `REGISTER_PAIR(tile_last_q, tile_last_q)

  // A gate's state is known only once its clock has been low, and the
  // macros' clocks are gated, so the first step is taken in the low phase.
  always_comb begin
    if (first) begin
      assume (!clk);
    end
  end

  `MACRO_PINS(bank0, u_bank0.u_sram)
  `MACRO_PINS(bank1, u_bank1.u_sram)

  // outputs
  always_comb begin
    output_act_tready: assert (gate_act_tready == gold_act_tready);
    output_bank_loaded: assert (gate_bank_loaded == gold_bank_loaded);
    output_broadcast_word: assert (gate_broadcast_word == gold_broadcast_word);
    output_broadcast_valid: assert (gate_broadcast_valid == gold_broadcast_valid);
    output_broadcast_first: assert (gate_broadcast_first == gold_broadcast_first);
    output_broadcast_last: assert (gate_broadcast_last == gold_broadcast_last);
    output_broadcast_tile_last: assert (gate_broadcast_tile_last == gold_broadcast_tile_last);
    output_read_column: assert (gate_read_column == gold_read_column);
    output_act_last_error: assert (gate_act_last_error == gold_act_last_error);
  end

endmodule

// pins of the macro only
module fakeram7_256x32 (
  output [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);

endmodule

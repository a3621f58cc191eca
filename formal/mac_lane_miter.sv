`include "register_pair.svh"

module mac_lane_miter (
  input clk,
  input rst_n,
  input test_en,
  input advance_next,
  input [3:0] weight,
  input [31:0] activation,
  input column_valid,
  input group_first,
  input group_last,
  input [16:0] chain_in
);

  wire [16:0] gold_chain_out;
  wire gold_group_end;
  wire [16:0] gate_chain_out;
  wire gate_group_end;

  gold_mac_lane gold (
    .*,
    .chain_out(gold_chain_out),
    .group_end(gold_group_end)
  );

  mac_lane gate (
    .*,
    .chain_out(gate_chain_out),
    .group_end(gate_group_end)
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

  // register pairs
  `REGISTER_PAIR(advance_q, advance_q)
  `REGISTER_PAIR(activation_q, activation_q)
  `REGISTER_PAIR(valid_q, valid_q)
  `REGISTER_PAIR(first_q, first_q)
  `REGISTER_PAIR(last_q, last_q)
  `REGISTER_PAIR(digits_q, digits_q)
  `REGISTER_PAIR(product_q, product_q)
  `REGISTER_PAIR(product_valid_q, product_valid_q)
  `REGISTER_PAIR(product_first_q, product_first_q)
  `REGISTER_PAIR(product_last_q, product_last_q)
  `REGISTER_PAIR(sum_q, sum_q)
  `REGISTER_PAIR(shadow_q, shadow_q)

  // outputs
  always_comb begin
    output_chain_out: assert (gate_chain_out == gold_chain_out);
    output_group_end: assert (gate_group_end == gold_group_end);
  end

endmodule

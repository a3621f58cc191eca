`include "register_pair.svh"

module decode_lane_miter (
  input clk,
  input rst_n,
  input test_en,
  input step_next,
  input load_next,
  input [15:0] initial_states,
  input initial_tensor,
  input [15:0] refill_word,
  input table_write,
  input [7:0] table_address,
  input [31:0] table_data
);

  wire gold_request;
  wire [3:0] gold_weight;
  wire gate_request;
  wire [3:0] gate_weight;

  gold_decode_lane gold (
    .*,
    .request(gold_request),
    .weight(gold_weight)
  );

  decode_lane gate (
    .*,
    .request(gate_request),
    .weight(gate_weight)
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
  `REGISTER_PAIR(step_q, step_q)
  `REGISTER_PAIR(load_q, load_q)
  `REGISTER_PAIR(address_q, address_q)
  `REGISTER_PAIR(second_q, second_q)
  `REGISTER_PAIR(first_q, first_q)
  `REGISTER_PAIR(tensor_q, tensor_q)
  `REGISTER_PAIR(buffer_q, buffer_q)
  `REGISTER_PAIR(count_q, count_q)
  `REGISTER_PAIR(inflight_q, inflight_q)
  `REGISTER_PAIR(request_q, request_q)
  `REGISTER_PAIR(weight_q, weight_q)

  // The table macro is a box whose read word is the same free value in both
  // copies. That holds while both copies drive it alike, so its pins are
  // asserted equal at every step. Its gated clock is one of them, and a
  // gate's state is known only once the clock has been low, so the first
  // step is taken in the low phase.
  always_comb begin
    if (first) begin
      assume (!clk);
    end
  end

  always_comb begin
    assume (gate.u_table.u_sram.rd_out == gold.u_table.u_sram.rd_out);
    table_clk: assert (gate.u_table.u_sram.clk == gold.u_table.u_sram.clk);
    table_ce_in: assert (gate.u_table.u_sram.ce_in == gold.u_table.u_sram.ce_in);
    table_we_in: assert (gate.u_table.u_sram.we_in == gold.u_table.u_sram.we_in);
    table_addr_in: assert (gate.u_table.u_sram.addr_in == gold.u_table.u_sram.addr_in);
    table_wd_in: assert (gate.u_table.u_sram.wd_in == gold.u_table.u_sram.wd_in);
  end

  // outputs
  always_comb begin
    output_request: assert (gate_request == gold_request);
    output_weight: assert (gate_weight == gold_weight);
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

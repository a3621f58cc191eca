module drain #(
  parameter LANES = 8
) (
  input clk,
  input rst_n,
  input test_en,
  input advance_next,
  input broadcast_valid,
  input broadcast_last,
  input broadcast_tile_last,
  input [16:0] chain_east,
  input [15:0] scale,
  input [5:0] scale_count,
  output [2:0] scale_lane,
  output scale_pop,
  input output_busy,
  output output_claim,
  output result_write,
  output [4:0] result_index,
  output [31:0] result_data,
  output scale_short,
  output output_short,
  output busy
);

  localparam [4:0] FIRST_INDEX = 4 * LANES - 1;
  localparam [5:0] GROUP_SCALES = LANES;

  reg advance_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  wire drain_clk;

  clock_gate u_gate (
    .clk(clk),
    .en(advance_q | ~rst_n),
    .test_en(test_en),
    .gclk(drain_clk)
  );

  // copy of the MAC stages: the chain loads at the end of a group
  reg lane_load_q;
  reg lane_final_q;
  reg chain_load_q;
  reg chain_final_q;
  reg take_q;
  reg [4:0] take_index_q;
  reg [2:0] take_group_q;
  reg [2:0] load_group_q;

  wire take_first = take_q & (take_index_q == FIRST_INDEX);
  wire take_last = take_q & (take_index_q == 5'd0);

  always @(posedge drain_clk) begin
    if (!rst_n) begin
      lane_load_q <= 1'b0;
      lane_final_q <= 1'b0;
      chain_load_q <= 1'b0;
      chain_final_q <= 1'b0;
      take_q <= 1'b0;
      take_index_q <= 5'd0;
      take_group_q <= 3'd0;
      load_group_q <= 3'd0;
    end else begin
      lane_load_q <= broadcast_valid & broadcast_last;
      lane_final_q <= broadcast_tile_last;
      chain_load_q <= lane_load_q;
      chain_final_q <= lane_final_q;
      if (chain_load_q) begin
        take_q <= 1'b1;
        take_index_q <= FIRST_INDEX;
        take_group_q <= load_group_q;
        load_group_q <= load_group_q + 3'd1;
      end else if (take_q) begin
        take_q <= ~take_last;
        take_index_q <= take_index_q - 5'd1;
      end
    end
  end

  // stall terms for the next cycle, from registered state
  wire first_next = advance_q ? chain_load_q : take_first;
  wire final_next = advance_q ? (load_group_q == 3'd7) : (take_group_q == 3'd7);
  wire [5:0] scales_left = scale_count - ((advance_q && take_last) ? GROUP_SCALES : 6'd0);

  assign scale_short = first_next & (scales_left < GROUP_SCALES);
  assign output_short = first_next & final_next & output_busy;

  assign scale_lane = take_index_q[4:2];
  assign scale_pop = advance_q & take_last;
  assign output_claim = advance_q & take_first & (take_group_q == 3'd7);

  // take one group sum and its scale
  reg in_valid_q;
  reg [16:0] in_sum_q;
  reg [15:0] in_scale_q;
  reg [4:0] in_index_q;
  reg [2:0] in_group_q;

  always @(posedge drain_clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_index_q <= 5'd0;
      in_group_q <= 3'd0;
    end else begin
      in_valid_q <= take_q;
      in_index_q <= take_index_q;
      in_group_q <= take_group_q;
    end
  end

  always @(posedge drain_clk) begin
    if (take_q) begin
      in_sum_q <= chain_east;
      in_scale_q <= scale;
    end
  end

  // multiply, two cycles
  wire [31:0] product;

  fp_mul_bf16 u_multiply (
    .clk(clk),
    .rst_n(rst_n),
    .en(advance_q),
    .sum(in_sum_q),
    .scale(in_scale_q),
    .product(product)
  );

  // index and group travel beside the arithmetic
  reg [4:0] stage_valid_q;
  reg [39:0] stage_tag_q;

  always @(posedge drain_clk) begin
    if (!rst_n) begin
      stage_valid_q <= 5'd0;
      stage_tag_q <= 40'd0;
    end else begin
      stage_valid_q <= {stage_valid_q[3:0], in_valid_q};
      stage_tag_q <= {stage_tag_q[31:0], in_group_q, in_index_q};
    end
  end

  wire [4:0] read_index = stage_tag_q[4:0];
  wire [2:0] read_group = stage_tag_q[7:5];
  wire [4:0] write_index = stage_tag_q[36:32];
  wire [2:0] write_group = stage_tag_q[39:37];

  // partial sums, read while the product forms
  wire [31:0] partial_q [0:4*LANES-1];
  reg [31:0] addend_q;

  always @(posedge drain_clk) begin
    if (stage_valid_q[0]) begin
      addend_q <= (read_group == 3'd0) ? 32'd0 : partial_q[read_index];
    end
  end

  wire [31:0] total;

  fp_add32 u_add (
    .clk(clk),
    .rst_n(rst_n),
    .en(advance_q),
    .a(addend_q),
    .b(product),
    .sum(total)
  );

  // each partial sum is written through its own clock gate
  wire write_valid = stage_valid_q[4];
  wire write_partial = advance_q & write_valid & (write_group != 3'd7);

  genvar entry;
  generate
    for (entry = 0; entry < 4 * LANES; entry = entry + 1) begin : u_partial
      wire partial_clk;

      clock_gate u_gate (
        .clk(clk),
        .en(write_partial && (write_index == entry)),
        .test_en(test_en),
        .gclk(partial_clk)
      );

      reg [31:0] sum_q;

      always @(posedge partial_clk) begin
        sum_q <= total;
      end

      assign partial_q[entry] = sum_q;
    end
  endgenerate

  assign result_write = advance_q & write_valid & (write_group == 3'd7);
  assign result_index = write_index;
  assign result_data = total;
  assign busy = lane_load_q | chain_load_q | take_q | in_valid_q | (|stage_valid_q);

  // every lane ends a group in the cycle the drain expects
  always @(posedge clk) begin
    if (rst_n && advance_q && chain_load_q) begin
      assert (!take_q || take_last);
      assert (chain_final_q == (load_group_q == 3'd7));
    end
    if (rst_n && advance_q && take_first) begin
      assert (scale_count >= GROUP_SCALES);
    end
  end

endmodule

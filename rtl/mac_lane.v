module mac_lane (
  input clk,
  input rst_n,
  input test_en,
  input advance_next,
  input [3:0] weight,
  input [31:0] activation,
  input column_valid,
  input group_first,
  input group_last,
  input [16:0] chain_in,
  output [16:0] chain_out,
  output group_end
);

  reg advance_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
    end
  end

  wire mac_clk;

  clock_gate u_gate (
    .clk(clk),
    .en(advance_q | ~rst_n),
    .test_en(test_en),
    .gclk(mac_clk)
  );

  // radix-4 digits of the weight, w0 - 2 w1 and w1 + w2 - 2 w3, each as
  // one, two and negative, so that the product stage only selects and adds.
  wire [5:0] digits = {
    weight[3] & ~(weight[2] & weight[1]),
    (weight[3] & ~weight[2] & ~weight[1]) | (~weight[3] & weight[2] & weight[1]),
    weight[2] ^ weight[1],
    weight[1],
    weight[1] & ~weight[0],
    weight[0]
  };

  // lane end of the activation broadcast, weight delayed to match
  reg [31:0] activation_q;
  reg valid_q;
  reg first_q;
  reg last_q;
  reg [5:0] digits_q;

  always @(posedge mac_clk) begin
    if (!rst_n) begin
      activation_q <= 32'd0;
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      digits_q <= 6'd0;
    end else begin
      activation_q <= activation;
      valid_q <= column_valid;
      first_q <= group_first;
      last_q <= group_last;
      digits_q <= digits;
    end
  end

  // products, registered ahead of the accumulators
  reg [47:0] product_q;
  reg product_valid_q;
  reg product_first_q;
  reg product_last_q;

  genvar token;
  generate
    for (token = 0; token < 4; token = token + 1) begin : u_token
      wire [9:0] value = {{2{activation_q[8*token+7]}}, activation_q[8*token +: 8]};
      wire [9:0] low_row = ({10{digits_q[0]}} & value) | ({10{digits_q[1]}} & {value[8:0], 1'b0});
      wire [9:0] high_row = ({10{digits_q[3]}} & value) | ({10{digits_q[4]}} & {value[8:0], 1'b0});
      wire [11:0] low_term = {{2{low_row[9] ^ digits_q[2]}}, low_row ^ {10{digits_q[2]}}};
      wire [11:0] high_term = {high_row[9] ^ digits_q[5], high_row[8:0] ^ {9{digits_q[5]}}, 2'd0};
      wire [11:0] product = low_term + high_term + {9'd0, digits_q[5], 1'b0, digits_q[2]};

      always @(posedge mac_clk) begin
        if (valid_q) begin
          product_q[12*token +: 12] <= product;
        end
      end
    end
  endgenerate

  always @(posedge mac_clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
    end else begin
      product_valid_q <= valid_q;
      product_first_q <= first_q;
      product_last_q <= last_q;
    end
  end

  // group accumulators
  reg [67:0] sum_q;
  reg [67:0] shadow_q;
  wire [67:0] sum_next;

  generate
    for (token = 0; token < 4; token = token + 1) begin : u_sum
      wire [11:0] product = product_q[12*token +: 12];
      wire [16:0] start = product_first_q ? 17'd0 : sum_q[17*token +: 17];
      assign sum_next[17*token +: 17] = start + {{5{product[11]}}, product};
    end
  endgenerate

  // shadow registers shift one place east every cycle and take the group
  // sums in parallel at the end of a group
  always @(posedge mac_clk) begin
    if (!rst_n) begin
      sum_q <= 68'd0;
      shadow_q <= 68'd0;
    end else begin
      if (product_valid_q) begin
        sum_q <= sum_next;
      end
      if (product_valid_q && product_last_q) begin
        shadow_q <= sum_next;
      end else begin
        shadow_q <= {shadow_q[50:0], chain_in};
      end
    end
  end

  assign chain_out = shadow_q[67:51];
  assign group_end = advance_q & product_valid_q & product_last_q;

endmodule

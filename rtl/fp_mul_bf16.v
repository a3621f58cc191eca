module fp_mul_bf16 (
  input clk,
  input rst_n,
  input en,
  input signed [16:0] sum,
  input [15:0] scale,
  output [31:0] product
);

  // operand classes
  wire [16:0] sum_bits = sum;
  wire sum_negative = sum_bits[16];
  wire sum_zero = ~|sum_bits;
  wire scale_sign = scale[15];
  wire [7:0] scale_exponent = scale[14:7];
  wire [6:0] scale_fraction = scale[6:0];
  wire scale_zero = ~|scale_exponent;
  wire scale_special = &scale_exponent;
  wire scale_nan = scale_special & (|scale_fraction);
  wire scale_infinite = scale_special & ~(|scale_fraction);

  // magnitude product
  // |sum| * m is formed as (~sum) * m + m for a negative sum, so no
  // negation sits in front of the multiplier.
  wire [7:0] significand = {1'b1, scale_fraction};
  wire [16:0] sum_ones = sum_bits ^ {17{sum_negative}};
  wire [7:0] negative_correction = sum_negative ? significand : 8'd0;
  wire [24:0] magnitude = sum_ones * significand + {17'd0, negative_correction};

  // stage one registers
  reg [24:0] s1_magnitude;
  reg [8:0] s1_exponent;
  reg s1_sign;
  reg s1_nan;
  reg s1_infinite;
  reg s1_zero;

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_magnitude <= 25'd0;
      s1_exponent <= 9'd0;
      s1_sign <= 1'b0;
      s1_nan <= 1'b0;
      s1_infinite <= 1'b0;
      s1_zero <= 1'b0;
    end else if (en) begin
      s1_magnitude <= magnitude;
      s1_exponent <= {1'b0, scale_exponent} + 9'd17;
      s1_sign <= scale_sign ^ sum_negative;
      s1_nan <= scale_nan | (scale_infinite & sum_zero);
      s1_infinite <= scale_infinite & ~sum_zero;
      s1_zero <= scale_zero | sum_zero;
    end
  end

  // leading zero count, as a tree over 32 bits
  // A one is appended below the product, so a zero product counts 25.
  wire [31:1] count_input = {s1_magnitude, 1'b1, 5'd0};
  wire [15:1] zero_2;
  wire [15:0] count_2;
  wire [7:1] zero_4;
  wire [15:0] count_4;
  wire [3:1] zero_8;
  wire [11:0] count_8;
  wire [7:0] count_16;
  wire zero_16;
  wire [4:0] leading_zeros;

  // the lowest group of each level is never all zero, so it has no flag
  genvar i;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_pair
      assign count_2[i] = ~count_input[2*i+1];
    end
    for (i = 1; i < 16; i = i + 1) begin : g_pair_zero
      assign zero_2[i] = ~(count_input[2*i+1] | count_input[2*i]);
    end
    for (i = 0; i < 8; i = i + 1) begin : g_quad
      assign count_4[2*i+1:2*i] = zero_2[2*i+1] ? {1'b1, count_2[2*i]} : {1'b0, count_2[2*i+1]};
    end
    for (i = 1; i < 8; i = i + 1) begin : g_quad_zero
      assign zero_4[i] = zero_2[2*i+1] & zero_2[2*i];
    end
    for (i = 0; i < 4; i = i + 1) begin : g_octet
      assign count_8[3*i+2:3*i] = zero_4[2*i+1] ? {1'b1, count_4[4*i+1:4*i]} : {1'b0, count_4[4*i+3:4*i+2]};
    end
    for (i = 1; i < 4; i = i + 1) begin : g_octet_zero
      assign zero_8[i] = zero_4[2*i+1] & zero_4[2*i];
    end
    for (i = 0; i < 2; i = i + 1) begin : g_half
      assign count_16[4*i+3:4*i] = zero_8[2*i+1] ? {1'b1, count_8[6*i+2:6*i]} : {1'b0, count_8[6*i+5:6*i+3]};
    end
  endgenerate

  assign zero_16 = zero_8[3] & zero_8[2];
  assign leading_zeros = zero_16 ? {1'b1, count_16[3:0]} : {1'b0, count_16[7:4]};

  // normalize and round to nearest even
  // The leading one leaves the shifted field, which keeps the fraction,
  // the round bit and nothing below, so the sticky bit is zero.
  wire [23:0] normalized = s1_magnitude[23:0] << leading_zeros;
  wire [22:0] fraction = normalized[23:1];
  wire round_bit = normalized[0];
  wire sticky_bit = 1'b0;
  wire round_up = round_bit & (sticky_bit | fraction[0]);
  wire [23:0] rounded = {1'b0, fraction} + {23'd0, round_up};
  wire mantissa_carry = rounded[23];

  // exponent before and after rounding
  wire [9:0] exponent_unrounded = {1'b0, s1_exponent} - {5'd0, leading_zeros};
  wire [9:0] exponent_carried = {1'b0, s1_exponent} + 10'd1 - {5'd0, leading_zeros};
  wire [9:0] exponent_rounded = mantissa_carry ? exponent_carried : exponent_unrounded;
  wire underflow = exponent_unrounded[9] | (exponent_unrounded == 10'd0);
  wire overflow = ~exponent_rounded[9] & (exponent_rounded[8:0] >= 9'd255);

  // result select
  reg [31:0] result;

  always @(*) begin
    if (s1_nan) begin
      result = 32'h7FC00000;
    end else if (s1_infinite) begin
      result = {s1_sign, 8'hFF, 23'd0};
    end else if (s1_zero | underflow) begin
      result = {s1_sign, 31'd0};
    end else if (overflow) begin
      result = {s1_sign, 8'hFF, 23'd0};
    end else begin
      result = {s1_sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  // stage two register
  reg [31:0] s2_result;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_result <= 32'd0;
    end else if (en) begin
      s2_result <= result;
    end
  end

  assign product = s2_result;

endmodule

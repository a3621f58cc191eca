module fp_add32 (
  input clk,
  input rst_n,
  input en,
  input [31:0] a,
  input [31:0] b,
  output [31:0] sum
);

  // operand classes
  // Subnormal operands count as zero, so their fraction is dropped.
  wire a_sign = a[31];
  wire [7:0] a_exponent = a[30:23];
  wire a_zero = ~|a_exponent;
  wire a_special = &a_exponent;
  wire a_nan = a_special & (|a[22:0]);
  wire a_infinite = a_special & ~(|a[22:0]);
  wire [23:0] a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};

  wire b_sign = b[31];
  wire [7:0] b_exponent = b[30:23];
  wire b_zero = ~|b_exponent;
  wire b_special = &b_exponent;
  wire b_nan = b_special & (|b[22:0]);
  wire b_infinite = b_special & ~(|b[22:0]);
  wire [23:0] b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // order by magnitude
  wire swap = b[30:0] > a[30:0];
  wire [7:0] difference_ab = a_exponent - b_exponent;
  wire [7:0] difference_ba = b_exponent - a_exponent;
  wire [7:0] difference = swap ? difference_ba : difference_ab;
  wire large_sign = swap ? b_sign : a_sign;
  wire [7:0] large_exponent = swap ? b_exponent : a_exponent;
  wire [23:0] large_significand = swap ? b_significand : a_significand;
  wire [23:0] small_significand = swap ? a_significand : b_significand;

  // align the smaller operand
  // The frame holds the significand, guard, round and sticky bits. A shift
  // of 31 already moves every bit below the frame, so the amount is clamped.
  wire [4:0] shift = (|difference[7:5]) ? 5'd31 : difference[4:0];
  wire [58:0] shifted = {small_significand, 35'd0} >> shift;
  wire small_sticky = |shifted[31:0];
  wire [26:0] small_aligned = {shifted[58:33], shifted[32] | small_sticky};

  // specials
  wire opposite = a_sign ^ b_sign;
  wire result_nan = a_nan | b_nan | (a_infinite & b_infinite & opposite);
  wire result_infinite = a_infinite | b_infinite;
  wire infinite_sign = a_infinite ? a_sign : b_sign;

  // stage one registers
  reg s1_sign;
  reg [7:0] s1_exponent;
  reg [23:0] s1_large;
  reg [26:0] s1_small;
  reg s1_subtract;
  reg s1_zero_sign;
  reg s1_nan;
  reg s1_infinite;
  reg s1_infinite_sign;

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_sign <= 1'b0;
      s1_exponent <= 8'd0;
      s1_large <= 24'd0;
      s1_small <= 27'd0;
      s1_subtract <= 1'b0;
      s1_zero_sign <= 1'b0;
      s1_nan <= 1'b0;
      s1_infinite <= 1'b0;
      s1_infinite_sign <= 1'b0;
    end else if (en) begin
      s1_sign <= large_sign;
      s1_exponent <= large_exponent;
      s1_large <= large_significand;
      s1_small <= small_aligned;
      s1_subtract <= opposite;
      s1_zero_sign <= a_sign & b_sign;
      s1_nan <= result_nan;
      s1_infinite <= result_infinite;
      s1_infinite_sign <= infinite_sign;
    end
  end

  // add or subtract the significands
  wire [27:0] large_frame = {1'b0, s1_large, 3'd0};
  wire [27:0] small_frame = {1'b0, s1_small};
  wire [27:0] small_operand = small_frame ^ {28{s1_subtract}};
  wire [27:0] raw = large_frame + small_operand + {27'd0, s1_subtract};
  wire raw_zero = ~|raw;

  // leading zero count, as a tree over 32 bits
  // A one is appended below the sum, so a zero sum counts 28.
  wire [31:1] count_input = {raw, 1'b1, 2'd0};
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

  // stage two registers
  reg s2_sign;
  reg [7:0] s2_exponent;
  reg [26:0] s2_raw;
  reg [4:0] s2_leading_zeros;
  reg s2_raw_zero;
  reg s2_zero_sign;
  reg s2_nan;
  reg s2_infinite;
  reg s2_infinite_sign;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_sign <= 1'b0;
      s2_exponent <= 8'd0;
      s2_raw <= 27'd0;
      s2_leading_zeros <= 5'd0;
      s2_raw_zero <= 1'b0;
      s2_zero_sign <= 1'b0;
      s2_nan <= 1'b0;
      s2_infinite <= 1'b0;
      s2_infinite_sign <= 1'b0;
    end else if (en) begin
      s2_sign <= s1_sign;
      s2_exponent <= s1_exponent;
      s2_raw <= raw[26:0];
      s2_leading_zeros <= leading_zeros;
      s2_raw_zero <= raw_zero;
      s2_zero_sign <= s1_zero_sign;
      s2_nan <= s1_nan;
      s2_infinite <= s1_infinite;
      s2_infinite_sign <= s1_infinite_sign;
    end
  end

  // normalize and round to nearest even
  // The leading one leaves the shifted field, so a carry out of the sum
  // needs no register. Bit 3 is the round bit and bits 2:0 the sticky bits.
  wire [26:0] normalized = s2_raw << s2_leading_zeros;
  wire [22:0] fraction = normalized[26:4];
  wire round_bit = normalized[3];
  wire sticky_bit = |normalized[2:0];
  wire round_up = round_bit & (sticky_bit | fraction[0]);
  wire [23:0] rounded = {1'b0, fraction} + {23'd0, round_up};
  wire mantissa_carry = rounded[23];

  // exponent before and after rounding
  wire [9:0] exponent_unrounded = {2'd0, s2_exponent} + 10'd1 - {5'd0, s2_leading_zeros};
  wire [9:0] exponent_carried = {2'd0, s2_exponent} + 10'd2 - {5'd0, s2_leading_zeros};
  wire [9:0] exponent_rounded = mantissa_carry ? exponent_carried : exponent_unrounded;
  wire underflow = exponent_unrounded[9] | (exponent_unrounded == 10'd0);
  wire overflow = ~exponent_rounded[9] & (exponent_rounded[8:0] >= 9'd255);

  // result select
  // An exact zero sum is +0 unless both operands were negative zeros.
  reg [31:0] result;

  always @(*) begin
    if (s2_nan) begin
      result = 32'h7FC00000;
    end else if (s2_infinite) begin
      result = {s2_infinite_sign, 8'hFF, 23'd0};
    end else if (s2_raw_zero) begin
      result = {s2_zero_sign, 31'd0};
    end else if (underflow) begin
      result = {s2_sign, 31'd0};
    end else if (overflow) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  // stage three register
  reg [31:0] s3_result;

  always @(posedge clk) begin
    if (!rst_n) begin
      s3_result <= 32'd0;
    end else if (en) begin
      s3_result <= result;
    end
  end

  assign sum = s3_result;

endmodule

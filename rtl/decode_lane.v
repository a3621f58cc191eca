module decode_lane (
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
  input [31:0] table_data,
  output request,
  output [3:0] weight
);

  // local copies of the step and load decisions
  reg step_q;
  reg load_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      step_q <= step_next;
      load_q <= load_next;
    end
  end

  wire lane_clk;

  clock_gate u_gate (
    .clk(clk),
    .en(step_q | load_q | ~rst_n),
    .test_en(test_en),
    .gclk(lane_clk)
  );

  // state and bit buffer
  reg [7:0] address_q;
  reg [7:0] second_q;
  reg first_q;
  reg tensor_q;
  reg [39:0] buffer_q;
  reg [5:0] count_q;
  reg inflight_q;
  reg request_q;
  reg [3:0] weight_q;

  wire [31:0] table_word;

  table_ram u_table (
    .clk(clk),
    .test_en(test_en),
    .read(step_q),
    .read_address(address_q),
    .write(table_write),
    .write_address(table_address),
    .write_data(table_data),
    .read_data(table_word)
  );

  // the step 0 read decodes nothing
  wire [15:0] entry = tensor_q ? table_word[31:16] : table_word[15:0];
  wire [3:0] symbol = entry[3:0];
  wire [3:0] bit_count = first_q ? 4'd0 : entry[7:4];
  wire [7:0] base = entry[15:8];

  // merge the word in flight at the registered count, ahead of the late shift
  wire [39:0] arriving = inflight_q ? ({24'd0, refill_word} << count_q) : 40'd0;
  wire [39:0] merged = buffer_q | arriving;
  wire [5:0] held = count_q + (inflight_q ? 6'd16 : 6'd0);

  // decode step
  wire [7:0] mask = ~(8'hff << bit_count);
  wire [7:0] value = merged[7:0] & mask;
  wire [7:0] next_state = base + value;
  wire [39:0] shifted = merged >> bit_count;
  wire [5:0] remaining = held - {2'd0, bit_count};

  // request next step while held - n + 16 * request < 24, as n > held + 16 * request - 24
  wire [6:0] request_bound = {1'b0, held} + (request_q ? 7'd16 : 7'd0);
  wire request_always = request_bound < 7'd24;
  wire [6:0] request_above = request_bound - 7'd24;
  wire next_request = request_always | ((request_above < 7'd15) && (bit_count > request_above[3:0]));

  always @(posedge lane_clk) begin
    if (!rst_n) begin
      address_q <= 8'd0;
      second_q <= 8'd0;
      first_q <= 1'b0;
      tensor_q <= 1'b0;
      buffer_q <= 40'd0;
      count_q <= 6'd0;
      inflight_q <= 1'b0;
      request_q <= 1'b0;
      weight_q <= 4'd0;
    end else if (load_q) begin
      address_q <= initial_states[7:0];
      second_q <= initial_states[15:8];
      first_q <= 1'b1;
      tensor_q <= initial_tensor;
      buffer_q <= 40'd0;
      count_q <= 6'd0;
      inflight_q <= 1'b0;
      request_q <= 1'b1;
    end else if (step_q) begin
      address_q <= first_q ? second_q : next_state;
      first_q <= 1'b0;
      buffer_q <= shifted;
      count_q <= remaining;
      inflight_q <= request_q;
      request_q <= next_request;
      if (!first_q) begin
        weight_q <= symbol;
      end
    end
  end

  assign request = request_q;
  assign weight = weight_q;

  // the refill rule keeps at least 8 bits at every decode step and never more than 40
  always @(posedge clk) begin
    if (rst_n && step_q && !first_q) begin
      assert (held >= 6'd8);
      assert (held <= 6'd40);
    end
    if (rst_n) begin
      assert (!(step_q && load_q));
    end
  end

endmodule

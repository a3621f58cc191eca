module scale_fifo #(
  parameter LANES = 8
) (
  input clk,
  input rst_n,
  input test_en,
  input [31:0] scl_data,
  input scl_valid,
  output scl_ready,
  input pop,
  input [2:0] lane,
  output [15:0] scale,
  output [5:0] count
);

  localparam [4:0] DEPTH = 3 * LANES;
  localparam [4:0] LAST = DEPTH - 5'd1;
  localparam [5:0] GROUP = LANES;

  // boundary register, written through its own clock gate so that the port
  // drives one enable pin
  reg input_valid_q;
  reg [31:0] input_data_q;
  reg ready_q;

  assign scl_ready = ready_q & rst_n;

  wire accept = scl_valid & scl_ready;
  wire input_clk;

  clock_gate u_gate (
    .clk(clk),
    .en(accept),
    .test_en(test_en),
    .gclk(input_clk)
  );

  always @(posedge input_clk) begin
    input_data_q <= scl_data;
  end

  // queue of three groups
  wire [15:0] entry_q [0:DEPTH-1];
  reg [4:0] head_q;
  reg [4:0] tail_q;
  reg [5:0] count_q;

  wire push = input_valid_q;
  wire [4:0] tail_second = (tail_q == LAST) ? 5'd0 : tail_q + 5'd1;
  wire [4:0] tail_next = (tail_second == LAST) ? 5'd0 : tail_second + 5'd1;
  wire [5:0] head_sum = {1'b0, head_q} + GROUP;
  wire [4:0] head_next = (head_sum >= {1'b0, DEPTH}) ? head_sum[4:0] - DEPTH : head_sum[4:0];
  wire [5:0] count_next = count_q + (push ? 6'd2 : 6'd0) - (pop ? GROUP : 6'd0);

  // room for a beat next cycle, with the beat of this cycle counted
  wire room_two = count_next <= {1'b0, DEPTH} - 6'd4;
  wire room_one = count_next <= {1'b0, DEPTH} - 6'd2;

  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      ready_q <= 1'b0;
      head_q <= 5'd0;
      tail_q <= 5'd0;
      count_q <= 6'd0;
    end else begin
      input_valid_q <= accept;
      ready_q <= accept ? room_two : room_one;
      count_q <= count_next;
      if (push) begin
        tail_q <= tail_next;
      end
      if (pop) begin
        head_q <= head_next;
      end
    end
  end

  // two scales a beat, the first in the low half, each entry written
  // through its own clock gate
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : u_entry
      wire first = tail_q == entry;
      wire second = tail_second == entry;
      wire entry_clk;

      clock_gate u_gate (
        .clk(clk),
        .en(push && (first || second)),
        .test_en(test_en),
        .gclk(entry_clk)
      );

      reg [15:0] scale_q;

      always @(posedge entry_clk) begin
        scale_q <= first ? input_data_q[15:0] : input_data_q[31:16];
      end

      assign entry_q[entry] = scale_q;
    end
  endgenerate

  // the drain reads the scale of one lane of the head group
  wire [5:0] read_sum = {1'b0, head_q} + {3'd0, lane};
  wire [4:0] read_index = (read_sum >= {1'b0, DEPTH}) ? read_sum[4:0] - DEPTH : read_sum[4:0];

  reg [15:0] scale_read;
  integer pick;

  always @(*) begin
    scale_read = 16'd0;
    for (pick = 0; pick < DEPTH; pick = pick + 1) begin
      scale_read = scale_read | ({16{read_index == pick[4:0]}} & entry_q[pick]);
    end
  end

  assign scale = scale_read;
  assign count = count_q;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && count_q < GROUP));
      assert (count_q + (input_valid_q ? 6'd2 : 6'd0) <= {1'b0, DEPTH});
    end
  end

endmodule

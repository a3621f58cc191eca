module result_stream #(
  parameter LANES = 8
) (
  input clk,
  input rst_n,
  input test_en,
  input claim,
  input write,
  input [4:0] write_index,
  input [31:0] write_data,
  output busy,
  output [31:0] psum_tdata,
  output [4:0] psum_tuser,
  output psum_tvalid,
  output psum_tlast,
  input psum_tready,
  output tile_done
);

  localparam [4:0] LAST_INDEX = 4 * LANES - 1;

  wire [31:0] buffer_q [0:4*LANES-1];
  reg busy_q;
  reg full_q;
  reg [4:0] read_index_q;
  reg valid_q;
  reg [31:0] data_q;
  reg [4:0] user_q;
  reg last_q;
  reg done_q;

  // the drain writes index 0 last
  wire filled = write & (write_index == 5'd0);
  wire leave = valid_q & psum_tready;
  wire load = full_q & (~valid_q | psum_tready);
  wire load_last = read_index_q == LAST_INDEX;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      full_q <= 1'b0;
      read_index_q <= 5'd0;
      valid_q <= 1'b0;
      user_q <= 5'd0;
      last_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (claim) begin
        busy_q <= 1'b1;
      end else if (leave && last_q) begin
        busy_q <= 1'b0;
      end
      if (filled) begin
        full_q <= 1'b1;
      end else if (load && load_last) begin
        full_q <= 1'b0;
      end
      if (load) begin
        read_index_q <= load_last ? 5'd0 : read_index_q + 5'd1;
        valid_q <= 1'b1;
        user_q <= read_index_q;
        last_q <= load_last;
      end else if (leave) begin
        valid_q <= 1'b0;
      end
      done_q <= leave & last_q;
    end
  end

  // each entry is written through its own clock gate
  genvar entry;
  generate
    for (entry = 0; entry < 4 * LANES; entry = entry + 1) begin : u_entry
      wire entry_clk;

      clock_gate u_gate (
        .clk(clk),
        .en(write && (write_index == entry)),
        .test_en(test_en),
        .gclk(entry_clk)
      );

      reg [31:0] result_q;

      always @(posedge entry_clk) begin
        result_q <= write_data;
      end

      assign buffer_q[entry] = result_q;
    end
  endgenerate

  // the ready input reaches one gate enable instead of every data flop
  wire data_clk;

  clock_gate u_gate (
    .clk(clk),
    .en(load),
    .test_en(test_en),
    .gclk(data_clk)
  );

  always @(posedge data_clk) begin
    data_q <= buffer_q[read_index_q];
  end

  assign busy = busy_q;
  assign psum_tdata = data_q;
  assign psum_tuser = user_q;
  assign psum_tvalid = valid_q;
  assign psum_tlast = last_q;
  assign tile_done = done_q;

  // results of the next tile enter only once the buffer has been claimed
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(claim && busy_q));
      assert (!(write && !busy_q));
      assert (!(write && full_q));
    end
  end

endmodule

module tile_control (
  input clk,
  input rst_n,
  input pending_valid,
  input pending_bank,
  input [1:0] bank_loaded,
  input window_short,
  input scale_short,
  input output_short,
  input drain_busy,
  input output_busy,
  input [7:0] read_column,
  output step_next,
  output load_next,
  output read_next,
  output advance_next,
  output tables_free,
  output ev_busy,
  output ev_advance,
  output ev_stall_window,
  output ev_stall_bank,
  output ev_stall_scale,
  output ev_stall_output
);

  reg running_q;
  reg load_q;
  reg step_q;
  reg [8:0] step_count_q;
  reg free_q;
  reg stall_window_q;
  reg stall_scale_q;
  reg stall_output_q;

  // the lanes run from the cycle after the load to step 256
  wire finishing = step_q & (step_count_q == 9'd256);
  wire running_next = load_q | (running_q & ~finishing);
  wire [8:0] count_next = load_q ? 9'd0 : (step_q ? step_count_q + 9'd1 : step_count_q);
  wire requesting_next = running_next & ~count_next[8];

  // a tile starts only with its bank loaded, so between tiles the stall stays low
  wire bank_ready = bank_loaded[pending_bank];
  wire start = ~running_next & pending_valid & bank_ready;

  // global stall, from registered state only
  wire window_term = requesting_next & window_short;
  wire stall_next = window_term | scale_short | output_short;

  assign step_next = running_next & ~stall_next;
  assign read_next = requesting_next & ~stall_next;
  assign load_next = start;
  assign advance_next = ~stall_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      load_q <= 1'b0;
      step_q <= 1'b0;
      step_count_q <= 9'd0;
      free_q <= 1'b0;
      stall_window_q <= 1'b0;
      stall_scale_q <= 1'b0;
      stall_output_q <= 1'b0;
    end else begin
      running_q <= running_next;
      load_q <= start;
      step_q <= step_next;
      step_count_q <= count_next;
      free_q <= ~running_next & ~start;
      stall_window_q <= window_term;
      stall_scale_q <= scale_short;
      stall_output_q <= output_short;
    end
  end

  assign tables_free = free_q;

  // counter events
  assign ev_busy = running_q | drain_busy | output_busy;
  assign ev_advance = step_q & (step_count_q != 9'd0);
  assign ev_stall_window = stall_window_q;
  assign ev_stall_bank = ~running_q & ~load_q & pending_valid & ~bank_ready;
  assign ev_stall_scale = stall_scale_q;
  assign ev_stall_output = stall_output_q;

  // the bank read follows the step count
  always @(posedge clk) begin
    if (rst_n && step_q && !step_count_q[8]) begin
      assert (read_column == step_count_q[7:0]);
    end
  end

endmodule

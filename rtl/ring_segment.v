module ring_segment #(
  parameter WIDTH = 288
) (
  input clk,
  input [WIDTH-1:0] ring_in,
  output [WIDTH-1:0] ring_out
);

  // no reset, so the segment keeps passing data through a core reset
  reg [WIDTH-1:0] stage_first;
  reg [WIDTH-1:0] stage_second;

  always @(posedge clk) begin
    stage_first <= ring_in;
    stage_second <= stage_first;
  end

  assign ring_out = stage_second;

endmodule

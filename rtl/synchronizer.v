module synchronizer (
  input clk,
  input rst_n,
  input d,
  output q
);

  reg stage_first;
  reg stage_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= d;
      stage_second <= stage_first;
    end
  end

  assign q = stage_second;

endmodule

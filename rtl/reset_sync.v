module reset_sync (
  input clk,
  input rst_n_async,
  input test_mode,
  output rst_n
);

  // plain flops, so both edges of the pin are synchronized
  reg stage_first;
  reg stage_second;

  always @(posedge clk) begin
    stage_first <= rst_n_async;
    stage_second <= stage_first;
  end

  assign rst_n = test_mode ? rst_n_async : stage_second;

endmodule

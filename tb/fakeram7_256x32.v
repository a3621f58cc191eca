module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);

  // The kit's model ORs a write into the old word. This one replaces it,
  // returns the old word on a write, and gives X after an edge with ce_in low.
  reg [31:0] memory [0:255];
  integer index;

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (index = 0; index < 256; index = index + 1) begin
          memory[index] <= 32'bx;
        end
        rd_out <= 32'bx;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule

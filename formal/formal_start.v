// high in the first step of the global clock only; read with read_verilog
// because read_slang has no $global_clock
module formal_start (
  output first
);

  reg first_q = 1'b1;

  always @($global_clock) begin
    first_q <= 1'b0;
  end

  assign first = first_q;

endmodule

// the cell's Liberty statetable: IQ follows ENA | SE while CLK is low, and
// GCLK is CLK & IQ
module ICGx2_ASAP7_75t_R (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

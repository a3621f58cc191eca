module bank_ram (
  input clk,
  input test_en,
  input read,
  input [7:0] read_address,
  input write,
  input [7:0] write_address,
  input [31:0] write_data,
  output [31:0] read_data
);

  wire enable = read | write;
  wire macro_clk;

  clock_gate u_gate (
    .clk(clk),
    .en(enable),
    .test_en(test_en),
    .gclk(macro_clk)
  );

  fakeram7_256x32 u_sram (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(write ? write_address : read_address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int MARGIN = 16;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // unused outputs
  wire wgt_tready;
  wire scl_ready;
  wire act_tready;
  wire [31:0] psum_tdata;
  wire [4:0] psum_tuser;
  wire psum_tvalid;
  wire psum_tlast;
  wire [287:0] ring_out;
  wire cfg_out_valid;
  wire [47:0] cfg_out_data;

  gemv_engine dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .wgt_tdata(128'd0),
    .wgt_tvalid(1'b0),
    .wgt_tlast(1'b0),
    .wgt_tready(wgt_tready),
    .scl_data(32'd0),
    .scl_valid(1'b0),
    .scl_ready(scl_ready),
    .act_tdata(32'd0),
    .act_tvalid(1'b0),
    .act_tlast(1'b0),
    .act_tready(act_tready),
    .psum_tdata(psum_tdata),
    .psum_tuser(psum_tuser),
    .psum_tvalid(psum_tvalid),
    .psum_tlast(psum_tlast),
    .psum_tready(1'b0),
    .ring_in(288'd0),
    .ring_out(ring_out),
    .cfg_in_valid(1'b0),
    .cfg_in_data(48'd0),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .test_mode(1'b1)
  );

  // chain lengths and inversions, traced from the netlist
  logic [16:0] chain_word [0:CHAINS-1];
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;
  int half;
  string chains_file;
  int offset_ps;
  real cfg_start;

  // a walking one whose gap grows by one each time, then its inverse, so that
  // no shift of the pattern matches itself and a wrong length shows
  function automatic bit pattern(int chain, int index);
    int position;
    int step;
    bit one;
    position = (index % half) + 3 * chain;
    one = 1'b0;
    step = 1;
    for (int mark = 0; mark <= position; mark += step) begin
      if (mark == position) one = 1'b1;
      step++;
    end
    return index < half ? one : ~one;
  endfunction

  // cfg_clk lags core_clk by the offset, or leads it where the offset is
  // negative, so each hop through a lockup latch is run at that limit
  initial begin
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end
  initial begin
    if (!$value$plusargs("cfg_offset_ps=%d", offset_ps)) begin
      $fatal(1, "no +cfg_offset_ps=OFFSET");
    end
    cfg_start = offset_ps / 1000.0;
    if (cfg_start <= -PERIOD || cfg_start >= PERIOD) begin
      $fatal(1, "cfg_clk offset %0d ps is not within one period", offset_ps);
    end
    if (cfg_start < 0.0) cfg_start += PERIOD;
    #(cfg_start);
    forever #(PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  int errors [CHAINS];
  int checked [CHAINS];
  int failed = 0;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) chain_word[chain] = 'x;
    $readmemh(chains_file, chain_word);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][16:1] == 0) begin
        $fatal(1, "no length for chain %0d in %s", chain, chains_file);
      end
      length[chain] = chain_word[chain][16:1];
      inverts[chain] = chain_word[chain][0];
      if (length[chain] > longest) longest = length[chain];
      errors[chain] = 0;
      checked[chain] = 0;
    end
    half = longest + MARGIN;

    // core_clk rises at 5 ns in each 10 ns cycle. Bit n goes in during cycle
    // n and leaves the chain in cycle n + length - 1.
    for (int cycle = 0; cycle < 2 * half + longest; cycle++) begin
      #(PERIOD * 0.05);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < 2 * half ? pattern(chain, cycle) : 1'b0;
      end
      #(PERIOD * 0.90);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = cycle - length[chain] + 1;
        if (bit_index < 0 || bit_index >= 2 * half) continue;
        expected = pattern(chain, bit_index) ^ inverts[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4) begin
            $display("chain %0d: bit %0d out as %b, expected %b", chain, bit_index, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
      #(PERIOD * 0.05);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %0d bits checked, %0d wrong", chain, length[chain],
        inverts[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != 2 * half) failed++;
    end
    if (failed) begin
      $error("scan shift failed on %0d chains with cfg_clk at %0d ps from core_clk", failed, offset_ps);
    end else begin
      $display("scan shift passed: %0d chains, %0d shift cycles, cfg_clk at %0d ps from core_clk", CHAINS,
        2 * half + longest, offset_ps);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 20000);
    $fatal(1, "scan shift timed out");
  end

endmodule

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real CFG_PERIOD = 5.0;
  localparam real RESET_MIN = 20.0;
  localparam real RESET_HOLD = 40.0;
  localparam int RESULTS = 32;
  localparam int CYCLE_LIMIT = 4000;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [127:0] wgt_tdata = '0;
  logic wgt_tvalid = 1'b0;
  logic wgt_tlast = 1'b0;
  wire wgt_tready;
  logic [31:0] scl_data = '0;
  logic scl_valid = 1'b0;
  wire scl_ready;
  logic [31:0] act_tdata = '0;
  logic act_tvalid = 1'b0;
  logic act_tlast = 1'b0;
  wire act_tready;
  wire [31:0] psum_tdata;
  wire [4:0] psum_tuser;
  wire psum_tvalid;
  wire psum_tlast;
  logic psum_tready = 1'b0;
  logic [287:0] ring_in = '0;
  wire [287:0] ring_out;
  logic cfg_in_valid = 1'b0;
  logic [47:0] cfg_in_data = '0;
  wire cfg_out_valid;
  wire [47:0] cfg_out_data;
  wire [15:0] scan_out;

  gemv_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .wgt_tdata(wgt_tdata),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tlast(wgt_tlast),
    .wgt_tready(wgt_tready),
    .scl_data(scl_data),
    .scl_valid(scl_valid),
    .scl_ready(scl_ready),
    .act_tdata(act_tdata),
    .act_tvalid(act_tvalid),
    .act_tlast(act_tlast),
    .act_tready(act_tready),
    .psum_tdata(psum_tdata),
    .psum_tuser(psum_tuser),
    .psum_tvalid(psum_tvalid),
    .psum_tlast(psum_tlast),
    .psum_tready(psum_tready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // clocks and resets
  initial begin
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end
  initial begin
    #1.3;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end
  initial begin
    #(RESET_HOLD);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  // the short case
  string case_dir = "tests/cases/short/";
  logic [128:0] wgt_mem [0:255];
  logic [32:0] act_mem [0:255];
  logic [31:0] scl_mem [0:63];
  logic [37:0] psum_mem [0:63];
  logic [31:0] counts [0:7];
  int wgt_beats;
  int act_beats;
  int scl_beats;
  int seed = 1;

  initial begin
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int index = 0; index < 8; index++) counts[index] = 'x;
    $readmemh({case_dir, "counts.hex"}, counts);
    $readmemh({case_dir, "wgt.hex"}, wgt_mem);
    $readmemh({case_dir, "act.hex"}, act_mem);
    $readmemh({case_dir, "scl.hex"}, scl_mem);
    $readmemh({case_dir, "psum.hex"}, psum_mem);
    if ($isunknown({counts[0], counts[1], counts[2], counts[3]}) || counts[3] != RESULTS) begin
      $fatal(1, "cannot read the case in %s", case_dir);
    end
    wgt_beats = counts[0];
    act_beats = counts[1];
    scl_beats = counts[2];
  end

  // streams offered with random gaps once reset is over, data held at the
  // last beat between offers, and the ring segment fed with a count
  int core_cycle = 0;
  int wgt_index = 0;
  int act_index = 0;
  int scl_index = 0;
  int psum_index = 0;
  int wrong_results = 0;

  always @(posedge core_clk) begin
    bit offer;
    core_cycle <= core_cycle + 1;
    ring_in <= {9{32'(core_cycle) ^ 32'h5a5a_0f0f}};

    if (wgt_tvalid && wgt_tready) wgt_index = wgt_index + 1;
    if (!wgt_tvalid || wgt_tready) begin
      offer = core_rst_n && wgt_index < wgt_beats && $urandom_range(3) != 0;
      wgt_tvalid <= offer;
      if (offer) {wgt_tlast, wgt_tdata} <= wgt_mem[wgt_index];
    end

    if (act_tvalid && act_tready) act_index = act_index + 1;
    if (!act_tvalid || act_tready) begin
      offer = core_rst_n && act_index < act_beats && $urandom_range(3) != 0;
      act_tvalid <= offer;
      if (offer) {act_tlast, act_tdata} <= act_mem[act_index];
    end

    if (scl_valid && scl_ready) scl_index = scl_index + 1;
    if (!scl_valid || scl_ready) begin
      offer = core_rst_n && scl_index < scl_beats && $urandom_range(3) != 0;
      scl_valid <= offer;
      if (offer) scl_data <= scl_mem[scl_index];
    end

    if (core_rst_n && psum_tvalid && psum_tready) begin
      if ({psum_tlast, psum_tuser, psum_tdata} !== psum_mem[psum_index]) wrong_results = wrong_results + 1;
      psum_index = psum_index + 1;
    end
    psum_tready <= $urandom_range(3) != 0;
  end

  // register ring reads of ID and STATUS
  int cfg_cycle = 0;

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_in_valid <= cfg_rst_n && cfg_cycle % 16 == 0;
    cfg_in_data <= {2'b00, 6'd0, cfg_cycle % 32 == 0 ? 8'h00 : 8'h04, 32'd0};
  end

  // control outputs: known from the end of the shortest reset on, and the
  // ring segment once two known words have entered it
  int unknown_count = 0;

  task automatic check_known(string name, logic [287:0] value);
    if ($isunknown(value)) begin
      if (unknown_count < 10) begin
        $display("%.3f ns: %s is %0h", $realtime, name, value);
      end
      unknown_count++;
    end
  endtask

  always @(negedge core_clk) begin
    if ($realtime >= RESET_MIN) begin
      check_known("wgt_tready", wgt_tready);
      check_known("scl_ready", scl_ready);
      check_known("act_tready", act_tready);
      check_known("psum_tvalid", psum_tvalid);
      check_known("psum_tlast", psum_tlast);
      check_known("psum_tuser", psum_tuser);
      check_known("cfg_out_valid", cfg_out_valid);
    end
    if (core_cycle >= 2) begin
      check_known("ring_out", ring_out);
    end
  end

  initial begin
    wait (psum_index == RESULTS || core_cycle == CYCLE_LIMIT);
    repeat (8) @(posedge cfg_clk);
    $display("%0d core cycles, %0d of %0d results, %0d wrong, %0d unknown samples",
      core_cycle, psum_index, RESULTS, wrong_results, unknown_count);
    if (psum_index != RESULTS || wrong_results != 0) begin
      $error("the short case did not complete");
    end
    if (unknown_count != 0) begin
      $error("control outputs were unknown after reset");
    end
    if (psum_index == RESULTS && wrong_results == 0 && unknown_count == 0) begin
      $display("xcheck passed");
    end
    $finish;
  end

endmodule

  // register ring node and clock crossings

  // The new period starts after one cycle that keeps the old high phase.
  // core_start is moved so that clock_phase and the cycle numbers of later
  // command captures stay right.
  task automatic set_core_period(input real period);
    @(posedge core_clk);
    #0.1;
    period_ns = period;
    core_high = $floor(period * 500.0) / 1000.0;
    core_low = period - core_high;
    @(posedge core_clk);
    #0.1;
    core_start = core_edge_time - real'(core_cycle - 1) * period_ns;
  endtask

  function automatic string counts_text(input logic [31:0] values [8]);
    return $sformatf("CYCLES %0d ADVANCE %0d TILES %0d stalls window %0d bank %0d scale %0d output %0d ERRORS %0x",
                     values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7]);
  endfunction

  task automatic expect_counts(input logic [31:0] values [8], input logic [31:0] expected [8], input string what);
    if (values != expected)
      fail($sformatf("%s: %s, expected %s", what, counts_text(values), counts_text(expected)));
  endtask

  // One tile from idle between a CLEAR and a SNAPSHOT, then SNAPSHOT with
  // CLEAR and a last SNAPSHOT at idle. Every count of the tile must equal
  // the reference tile's.
  task automatic tile_between_commands(input int tile, input logic [31:0] reference [8], output logic [31:0] values [8],
                                       input string what);
    logic [31:0] zeros [8];
    logic [31:0] again [8];
    foreach (zeros[i])
      zeros[i] = '0;
    run_command(CLEAR);
    wgt_step_limit = tile + 1 < tile_total ? tile_first_beat[tile + 1] : -1;
    wait_results(results_per_tile * (tile + 1));
    #0.1;
    run_command(SNAPSHOT);
    read_snapshot(values);
    if (values[1] != 32'd256 || values[2] != 32'd1 || values[3] != 0 || values[4] != 0 || values[5] != 0 || values[6] != 0
        || values[7] != 0)
      fail($sformatf("%s: %s after one tile without a stall", what, counts_text(values)));
    if (tile > 0)
      expect_counts(values, reference, $sformatf("%s, tile %0d", what, tile));
    run_command(SNAPSHOT | CLEAR);
    read_snapshot(again);
    expect_counts(again, values, $sformatf("%s, SNAPSHOT with CLEAR at idle", what));
    run_command(SNAPSHOT);
    read_snapshot(again);
    expect_counts(again, zeros, $sformatf("%s, SNAPSHOT after SNAPSHOT with CLEAR", what));
  endtask

  // Tile 0 is the reference at the functional clocks. Tile 1 runs with
  // test_mode high and scan_en low, tiles 2 and 3 with core_clk at 3 ns and
  // 7 ns, where a command takes more than one cfg_clk cycle to cross.
  task automatic command_modes();
    logic [31:0] reference [8];
    logic [31:0] values [8];
    real functional;
    real periods [4];
    functional = period_ns;
    periods = '{functional, functional, 3.0, 7.0};
    build_start("command_modes");
    draft_clean();
    add_table(64);
    for (int tile = 0; tile < 4; tile++)
      void'(add_tile(tile % 2, 0, 0));
    build_finish();

    wgt_gap_pct = 0;
    act_gap_pct = 0;
    scl_gap_pct = 0;
    psum_ready_pct = 100;
    wgt_step_limit = tile_first_beat[0];
    start_case();
    wait_weights(tile_first_beat[0]);
    while (act_index < 256)
      @(posedge core_clk);
    #0.1;

    for (int tile = 0; tile < 4; tile++) begin
      if (tile == 1) begin
        @(posedge core_clk);
        #0.1;
        test_mode = 1'b1;
      end
      if (periods[tile] != period_ns)
        set_core_period(periods[tile]);
      tile_between_commands(tile, reference, values, tile == 1 ? "test_mode_command" : $sformatf("slow_core_clock at %0.3f ns", period_ns));
      if (tile == 0)
        reference = values;
      if (tile == 1) begin
        @(posedge core_clk);
        #0.1;
        test_mode = 1'b0;
        $display("phase test_mode_command: CLEAR, SNAPSHOT and both with test_mode high and scan_en low, BUSY after each write, %s",
                 counts_text(values));
      end
    end
    set_core_period(functional);
    wgt_step_limit = -1;
    wait_case_done(20000);
    $display("phase slow_core_clock: CLEAR, SNAPSHOT and both with core_clk at %0.3f and %0.3f ns, counts of a tile equal to those at %0.3f ns",
             periods[2], periods[3], functional);
  endtask

  // A cfg reset alone between a CLEAR and a SNAPSHOT must leave every count
  // as in the same case without it. Each pass starts from a core reset, so
  // the bank order and both ends of the command crossing start alike, and
  // the CLEAR leaves an odd number of commands in the crossing.
  task automatic cfg_reset_between_commands();
    logic [31:0] reference [8];
    logic [31:0] values [8];
    int fall_result;
    for (int pass = 0; pass < 2; pass++) begin
      pulse_reset(1'b1, 1'b0, "");
      repeat (4) @(posedge cfg_clk);
      #0.1;
      load_case("basic");
      wgt_gap_pct = 0;
      act_gap_pct = 0;
      scl_gap_pct = 0;
      psum_ready_pct = 100;
      run_command(CLEAR);
      start_case();
      if (pass == 1) begin
        // tile 1 is advancing once tile 0's results have left
        wait_results(results_per_tile);
        repeat (20) @(posedge core_clk);
        #0.1;
        fall_result = result_index;
        pulse_reset(1'b0, 1'b1, "");
        if (fall_result >= 2 * results_per_tile || result_index >= 2 * results_per_tile)
          fail($sformatf("cfg_reset_commands: cfg reset not inside tile 1, results %0d to %0d", fall_result, result_index));
      end
      wait_case_done(20000);
      run_command(SNAPSHOT);
      read_snapshot(values);
      if (values[1] != 32'(256 * tile_total) || values[2] != 32'(tile_total) || values[7] != 0)
        fail($sformatf("cfg_reset_commands: %s after case %s, expected ADVANCE %0d TILES %0d ERRORS 0", counts_text(values),
                       case_name, 256 * tile_total, tile_total));
      if (pass == 0)
        reference = values;
      else
        expect_counts(values, reference, "cfg_reset_commands: counts after a cfg reset in traffic");
    end
    $display("phase cfg_reset_commands: cfg reset at result %0d of case %s between CLEAR and SNAPSHOT, %s as without it",
             fall_result, case_name, counts_text(values));
  endtask

  task automatic config_phases();
    if (test_name == "ring")
      command_modes();
    if (test_name == "reset_cfg")
      cfg_reset_between_commands();
  endtask

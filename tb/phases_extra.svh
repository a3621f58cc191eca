  // state beat of tile 0 carries wgt_tlast while its refill beats follow
  task automatic state_tlast_phase();
    real started;
    started = $realtime;
    plan_step(STEP_CLEAN, 0, 0, 0);
    plan_step(STEP_TABLE, 64, 0, 0);
    plan_step(STEP_TILE, 0, SNAPSHOT | CLEAR, 32'h2);
    plan_step(STEP_TILE, 1, SNAPSHOT, 32'h0);
    build_planned("state_tlast");
    if (tile_first_beat[1] - tile_first_beat[0] < 3)
      fail($sformatf("state_tlast: tile 0 has %0d beats, no refill beat after its state beat", tile_first_beat[1] - tile_first_beat[0]));
    wgt_mem[tile_first_beat[0] + 1][128] = 1'b1;
    run_command(CLEAR);
    run_built_case("state_tlast");
    $display("phase state_tlast: wgt_tlast on a state beat with refill beats to follow sets wgt_last, and the record runs to its N (%0.0f ns)",
             $realtime - started);
  endtask

  // With the weight stream held no tile starts, so no group frees its
  // scales and the scale stream must fill the FIFO's three groups exactly.
  task automatic scale_depth_phase();
    real started;
    int held;
    started = $realtime;
    plan_step(STEP_CLEAN, 0, 0, 0);
    plan_step(STEP_TABLE, 64, 0, 0);
    plan_step(STEP_TILE, 0, 0, 0);
    plan_step(STEP_TILE, 1, 0, 0);
    build_planned("scale_depth");
    wgt_step_limit = 0;
    start_case();
    held = 0;
    while (held < 40 && scl_index < scl_total) begin
      @(posedge core_clk);
      #0.1;
      held = scl_ready ? 0 : held + 1;
    end
    if (scl_index != 3 * lanes / 2 || scl_ready)
      fail($sformatf("scale_depth: %0d scale beats taken and scl_ready %0d with no tile started, expected %0d and 0",
                     scl_index, scl_ready, 3 * lanes / 2));
    wgt_step_limit = -1;
    wait_case_done(20000);
    $display("phase scale_depth: the scale FIFO takes %0d beats, three groups, before scl_ready falls, and %0d tiles are correct (%0.0f ns)",
             3 * lanes / 2, tile_total, $realtime - started);
  endtask

  // Tile 0 stalls for the scales of its group 1 while tile 1 waits for its
  // bank. Zero-bit tables keep each record inside the window, so tile 1's
  // header is taken as soon as tile 0 loads.
  task automatic bank_wait_phase();
    real started;
    logic [31:0] values [8];
    started = $realtime;
    plan_step(STEP_CLEAN, 0, 0, 0);
    for (int word = 0; word < 256; word++)
      for (int tensor = 0; tensor < 2; tensor++)
        plan_step(STEP_COUNT, word, tensor, 0);
    plan_step(STEP_TABLE, 64, 0, 0);
    plan_step(STEP_TILE, 0, 0, 0);
    plan_step(STEP_TILE, 1, 0, 0);
    build_planned("bank_wait");
    for (int column = 0; column < 256; column++)
      act_mem[256 + column] = act_mem[column];
    act_total = 512;
    load_total = 2;
    wgt_mem[tile_first_beat[0]][6] = 1'b1;
    wgt_mem[tile_first_beat[1]][5] = ~wgt_mem[tile_first_beat[0]][5];
    act_beat_limit = 256;
    scl_beat_limit = lanes / 2;
    start_case();
    while (wgt_index < wgt_total || act_index < 256) begin
      @(posedge core_clk);
      #0.1;
    end
    repeat (400)
      @(posedge core_clk);
    #0.1;
    run_command(CLEAR);
    repeat (100)
      @(posedge core_clk);
    #0.1;
    run_command(SNAPSHOT);
    read_snapshot(values);
    if (result_index != 0 || values[1] != 0 || values[4] != 0 || values[5] == 0)
      fail($sformatf("bank_wait: %0d results, ADVANCE %0d STALL_BANK %0d STALL_SCALE %0d while tile 0 waits for scales, expected 0, 0, 0 and above 0",
                     result_index, values[1], values[4], values[5]));
    act_beat_limit = -1;
    scl_beat_limit = -1;
    wait_case_done(20000);
    $display("phase bank_wait: STALL_BANK stays 0 while tile 0 stalls for scales in mid-tile and tile 1 waits for its bank (%0.0f ns)",
             $realtime - started);
  endtask

  task automatic extra_phases();
    case (test_name)
      "layer": state_tlast_phase();
      "fpspecial": scale_depth_phase();
      "hold": bank_wait_phase();
      default: ;
    endcase
  endtask

  // scale rounding, seven-grant steps and the test_mode reset
  localparam int MORE_ROUNDING_CARRY = 0;
  localparam int MORE_SEVEN_GRANTS = 1;

  logic [7:0] more_starts [8][2];
  real more_started;

  // add_tile with the start states taken from more_starts
  function automatic void more_tile(input int tensor);
    logic [7:0] states [8][2];
    logic [63:0] buffers [8];
    int held [8];
    logic signed [3:0] weights [8][256];
    logic [15:0] words [2048];
    logic [127:0] beat;
    logic [15:0] entry;
    int first;
    int next;
    int available;
    int count;
    int half;
    int sum;
    int position;
    first = wgt_total;
    for (int lane = 0; lane < lanes; lane++) begin
      states[lane] = more_starts[lane];
      buffers[lane] = '0;
      held[lane] = 0;
    end

    // decode
    next = 0;
    for (int step = 0; step <= 256; step++)
      for (int lane = 0; lane < lanes; lane++) begin
        available = held[lane];
        if (step >= 1) begin
          half = (step - 1) % 2;
          entry = model_table[states[lane][half]][16 * tensor +: 16];
          count = int'(entry[7:4]);
          if (count > 8 || count > available) begin
            fail($sformatf("case %s: tile decodes a count of %0d with %0d bits held", case_name, count, available));
            return;
          end
          weights[lane][step - 1] = entry[3:0];
          states[lane][half] = entry[15:8] + 8'(buffers[lane] & ((64'd1 << count) - 64'd1));
          buffers[lane] = buffers[lane] >> count;
          available -= count;
        end
        if (step <= 255 && held[lane] < 24) begin
          words[next] = 16'(random32(RNG_SEQ));
          buffers[lane] |= 64'(words[next]) << available;
          available += 16;
          next++;
        end
        held[lane] = available;
      end

    // record
    beat = '0;
    beat[3:0] = 4'd2;
    beat[4] = tensor[0];
    beat[5] = build_bank[0];
    beat[19:8] = 12'(next);
    append_beat(beat, 1'b0);
    beat = {random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ)};
    for (int lane = 0; lane < lanes; lane++)
      beat[16 * lane +: 16] = {more_starts[lane][1], more_starts[lane][0]};
    append_beat(beat, 1'b0);
    for (int refill = 0; refill < (next + 7) / 8; refill++) begin
      beat = {random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ)};
      for (int slot = 0; slot < 8; slot++)
        if (8 * refill + slot < next)
          beat[16 * slot +: 16] = words[8 * refill + slot];
      append_beat(beat, refill == (next + 7) / 8 - 1);
    end

    // scales and results
    for (int group = 0; group < 4 * lanes; group++)
      scl_mem[scl_total + group] = SCALE_ONE;
    scl_total += 4 * lanes;
    for (int row = 0; row < lanes; row++)
      for (int token = 0; token < 4; token++) begin
        sum = 0;
        for (int column = 0; column < 256; column++)
          sum += int'(weights[row][column]) * int'($signed(act_mem[column][8 * token +: 8]));
        position = 4 * row + token;
        psum_mem[psum_total] = {position == results_per_tile - 1, 5'(position), float_of(sum)};
        psum_total++;
      end

    tile_first_beat[tile_total] = first;
    tile_tensor[tile_total] = tensor;
    tile_unchecked[tile_total] = 1'b0;
    tile_command[tile_total] = 0;
    tile_errors[tile_total] = '0;
    tile_beat_total += wgt_total - first;
    tile_total++;
  endfunction

  // Every weight of tensor 0 is +1, so each group sum is the sum of its
  // activations. Tokens 0 and 2 have group sums 1 and -1, tokens 1 and 3
  // have 1365, 1365 and 1. Even rows scale group 1 by 2^-25 and odd rows
  // scale groups 0 to 2 by 12288, 3 and 0.5, so two of the sums round up
  // to a power of two: 1 - 2^-25 to 1.0 by a subtraction, and
  // 16777215 + 0.5 to 2^24 by an addition (a tie to even).
  function automatic void carry_activations();
    int column;
    for (column = 0; column < 256; column++)
      act_mem[column][31:0] = '0;
    act_mem[0][7:0] = 8'd1;
    act_mem[32][7:0] = 8'hFF;
    act_mem[0][23:16] = 8'd1;
    act_mem[32][23:16] = 8'hFF;
    for (int group = 0; group < 2; group++) begin
      for (column = 32 * group; column < 32 * group + 10; column++) begin
        act_mem[column][15:8] = 8'd127;
        act_mem[column][31:24] = 8'd127;
      end
      act_mem[column][15:8] = 8'd95;
      act_mem[column][31:24] = 8'd95;
    end
    act_mem[64][15:8] = 8'd1;
    act_mem[64][31:24] = 8'd1;
  endfunction

  function automatic void carry_scales_and_results();
    logic [15:0] even_scales [8] = '{16'h3F80, 16'h3300, 16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80};
    logic [15:0] odd_scales [8] = '{16'h4640, 16'h4040, 16'h3F00, 16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80};
    logic [31:0] results [2][2];
    int index;
    for (int group = 0; group < 8; group++)
      for (int row = 0; row < lanes; row++) begin
        index = group * lanes + row;
        scl_mem[index / 2][16 * (index % 2) +: 16] = row % 2 == 0 ? even_scales[group] : odd_scales[group];
      end
    results[0][0] = 32'h3F80_0000;
    results[0][1] = float_of(1366);
    results[1][0] = float_of(12285);
    results[1][1] = 32'h4B80_0000;
    for (int position = 0; position < results_per_tile; position++)
      psum_mem[position][31:0] = results[(position / 4) % 2][position % 2];
  endfunction

  // Lanes 0 to 6 start in states 16 to 31, whose entries take 4 bits and
  // stay there, and lane 7 in state 0 or 1, which take none. From step 4 on
  // every fourth step then grants exactly seven words, with 16 + 7k words
  // granted before it, so the first beats leave 8 to 14 words before one
  // such step each.
  function automatic void seven_grant_table();
    int count;
    for (int state = 0; state < 256; state++) begin
      count = state < 2 ? 0 : state < 16 ? 8 : state < 32 ? 4 : 8;
      for (int tensor = 0; tensor < 2; tensor++)
        draft[state][16 * tensor +: 16] = {8'(state < 2 ? state : state < 32 && state >= 16 ? 16 : 0), 4'(count), 4'(random32(RNG_SEQ))};
    end
    for (int lane = 0; lane < 8; lane++)
      for (int side = 0; side < 2; side++)
        more_starts[lane][side] = lane == 7 ? 8'(random_below(RNG_SEQ, 2)) : 8'(16 + random_below(RNG_SEQ, 16));
  endfunction

  function automatic void build_more_case(input int phase);
    build_start(phase == MORE_ROUNDING_CARRY ? "rounding_carry" : "seven_grants");
    if (phase == MORE_SEVEN_GRANTS) begin
      seven_grant_table();
    end else begin
      draft_clean();
      for (int lane = 0; lane < 8; lane++)
        for (int side = 0; side < 2; side++)
          more_starts[lane][side] = 8'(SAFE_LOW + random_below(RNG_SEQ, SAFE_HIGH - SAFE_LOW + 1));
    end
    if (phase == MORE_ROUNDING_CARRY) begin
      for (int word = 0; word < 256; word++)
        draft[word][3:0] = 4'd1;
      carry_activations();
    end
    add_table(64);
    more_tile(0);
    build_finish();
    if (phase == MORE_ROUNDING_CARRY)
      carry_scales_and_results();
  endfunction

  // The tile record is sent a beat at a time, as stepwise_first_tile does.
  // A stop after a seven-grant step that left 1 to 7 words with many words
  // to come is counted as reached.
  task automatic seven_grants_run();
    int record;
    int words;
    int expected;
    int previous;
    int granted;
    int reached;
    logic [31:0] advance;
    record = 1;
    replay_refill_rule(record);
    words = int'(wgt_mem[record_first[record]][19:8]);
    run_command(CLEAR);
    wgt_step_limit = record_first[record] + 2;
    start_case();
    while (act_index < 256)
      @(posedge core_clk);
    previous = 0;
    reached = 0;
    for (int beat = 0; beat <= 10; beat++) begin
      wgt_step_limit = record_first[record] + 2 + beat;
      while (wgt_index < wgt_step_limit)
        @(posedge core_clk);
      expected = steps_with_words(8 * beat, words);
      granted = 0;
      for (int step = 0; step <= expected; step++)
        granted += step_grants[step];
      if (step_grants[expected] == 7 && 8 * beat - granted >= 1 && 8 * beat - granted <= 7 && words - granted + 7 >= 15)
        reached++;
      repeat (2 * (expected - previous) + 64)
        @(posedge core_clk);
      #0.1;
      run_command(SNAPSHOT);
      register_read(REG_ADVANCE, advance);
      if (advance != 32'(expected))
        fail($sformatf("seven_grants: ADVANCE %0d with %0d refill beats sent, expected %0d", advance, beat, expected));
      previous = expected;
    end
    wgt_step_limit = -1;
    if (reached < 5)
      fail($sformatf("seven_grants: only %0d stops after a seven-grant step", reached));
    wait_case_done(20000);
    $display("phase seven_grants: %0d stops after a seven-grant step with 1 to 7 words left, ADVANCE as the refill rule gives, results correct (%0.0f ns)",
             reached, $realtime - more_started);
  endtask

  // With test_mode high the core reset acts at once, so every stream ready
  // must be low one edge after core_rst_n falls. The outputs then change
  // between edges, so the edge check is off until the reset ends. test_mode
  // is lowered while the reset is still held, so the reset ends through the
  // synchronizer as the bench expects.
  task automatic test_mode_reset();
    bit ready_before [3];
    bit ready_during [3];
    more_started = $realtime;
    test_mode = 1'b1;
    fork
      begin
        wait (core_rst_n === 1'b0);
        @(posedge core_clk);
        #0.1;
        ready_during = '{wgt_tready, scl_ready, act_tready};
        @(posedge core_clk);
        #0.1;
        test_mode = 1'b0;
      end
    join_none
    #0.1;
    ready_before = '{wgt_tready, scl_ready, act_tready};
    if (!ready_before[0] || !ready_before[1])
      fail($sformatf("test_mode_reset: wgt_tready %0d scl_ready %0d before the reset, nothing to check", ready_before[0], ready_before[1]));
    edge_checks_on = 1'b0;
    pulse_reset(1'b1, 1'b0, "");
    edge_checks_on = 1'b1;
    if (test_mode)
      fail("test_mode_reset: test_mode still high after the reset");
    if (ready_during[0] || ready_during[1] || ready_during[2])
      fail($sformatf("test_mode_reset: wgt/scl/act ready %0d/%0d/%0d one edge into a core reset with test_mode high",
                     ready_during[0], ready_during[1], ready_during[2]));
    $display("phase test_mode_reset: core reset with test_mode high drops wgt/scl/act ready (%0d/%0d/%0d before) within one edge (%0.0f ns)",
             ready_before[0], ready_before[1], ready_before[2], $realtime - more_started);
  endtask

  task automatic more_phases();
    int phase;
    int gaps [3];
    if (test_name == "reset_core") begin
      test_mode_reset();
      return;
    end
    case (test_name)
      "fpspecial": phase = MORE_ROUNDING_CARRY;
      "pause": phase = MORE_SEVEN_GRANTS;
      default: return;
    endcase
    more_started = $realtime;
    gaps = '{wgt_gap_pct, act_gap_pct, scl_gap_pct};
    scl_gap_pct = 0;
    act_gap_pct = 0;
    build_more_case(phase);
    case (phase)
      MORE_SEVEN_GRANTS: seven_grants_run();
      default: begin
        start_case();
        wait_case_done(20000);
        $display("phase rounding_carry: 1 - 2^-25 rounds to 1.0 and 16777215 + 0.5 to 2^24, %0d results correct (%0.0f ns)",
                 psum_total, $realtime - more_started);
      end
    endcase
    {wgt_gap_pct, act_gap_pct, scl_gap_pct} = {gaps[0], gaps[1], gaps[2]};
  endtask

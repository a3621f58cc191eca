  // stream window phases of test=pause
  localparam int WINDOW_TILES = 7;
  localparam int WINDOW_CASES = 5;
  localparam int WINDOW_OFFSETS = 0;
  localparam int WINDOW_REFERENCE = 1;
  localparam int WINDOW_FIVE = 2;

  // Every state of a tile falls in a region whose entries share one bit
  // count and lead back into the region, so each lane's requests follow
  // from its two start regions alone, whatever the refill words hold.
  // In the fixed table, states 2^c to 2^(c+1)-1 have count c and states 0
  // and 1 count 0. In the chain table, states 0 to 15 have count 0 and each
  // further block of 16 has count 4 and leads into the next block, the last
  // one into 0 to 15.
  int window_counts [WINDOW_TILES][8][2] = '{
    '{'{5, 7}, '{5, 6}, '{7, 3}, '{5, 7}, '{7, 2}, '{7, 4}, '{3, 1}, '{5, 7}},
    '{'{5, 6}, '{4, 7}, '{6, 0}, '{1, 1}, '{6, 1}, '{3, 7}, '{1, 1}, '{6, 1}},
    '{'{2, 3}, '{7, 2}, '{4, 7}, '{5, 6}, '{4, 0}, '{7, 4}, '{7, 4}, '{7, 3}},
    '{'{1, 0}, '{0, 0}, '{1, 0}, '{0, 0}, '{1, 0}, '{0, 0}, '{1, 0}, '{0, 0}},
    '{'{1, 0}, '{0, 0}, '{1, 0}, '{1, 0}, '{0, 0}, '{1, 0}, '{0, 0}, '{1, 0}},
    '{'{1, 1}, '{6, 4}, '{1, 1}, '{5, 5}, '{1, 1}, '{5, 5}, '{6, 4}, '{5, 5}},
    '{'{0, 0}, '{3, 0}, '{0, 0}, '{4, 4}, '{0, 0}, '{2, 3}, '{0, 0}, '{0, 0}}
  };
  int window_case_first [WINDOW_CASES + 1] = '{0, 3, 4, 5, 6, 7};
  bit window_chain [WINDOW_CASES] = '{0, 0, 0, 0, 1};

  function automatic void window_table(input bit chain);
    int count;
    int base;
    for (int state = 0; state < 256; state++) begin
      if (chain) begin
        count = state < 16 ? 0 : 4;
        base = state < 16 ? state : state < 240 ? (state & 8'hF0) + 16 : 0;
      end else begin
        count = 0;
        for (int b = 1; b < 8; b++)
          if (state >= (1 << b))
            count = b;
        base = state < 2 ? state : 1 << count;
      end
      for (int tensor = 0; tensor < 2; tensor++)
        draft[state][16 * tensor +: 16] = {8'(base), 4'(count), 4'(random32(RNG_SEQ))};
    end
  endfunction

  function automatic logic [7:0] window_start(input bit chain, input int count);
    if (chain)
      return count == 0 ? 8'(random_below(RNG_SEQ, 16)) : 8'(16 * (16 - count) + random_below(RNG_SEQ, 16));
    if (count == 0)
      return 8'(random_below(RNG_SEQ, 2));
    return 8'((1 << count) + random_below(RNG_SEQ, 1 << count));
  endfunction

  // add_tile with the start states taken from window_counts
  function automatic void window_tile(input int tile, input int tensor, input bit chain);
    logic [7:0] starts [8][2];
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
      for (int side = 0; side < 2; side++) begin
        starts[lane][side] = window_start(chain, window_counts[tile][lane][side]);
        states[lane][side] = starts[lane][side];
      end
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
          if (count > available) begin
            fail($sformatf("case %s: window tile %0d decodes a count of %0d with %0d bits held", case_name, tile, count, available));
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
      beat[16 * lane +: 16] = {starts[lane][1], starts[lane][0]};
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

  function automatic void build_window_case(input int number);
    build_start($sformatf("window_%0d", number));
    window_table(window_chain[number]);
    add_table(64);
    for (int tile = window_case_first[number]; tile < window_case_first[number + 1]; tile++)
      window_tile(tile, tile % 2, window_chain[number]);
    build_finish();
  endfunction

  // (head offset, grant count) pairs that the tiles of the case reach, by the
  // refill rule; a tile record starts on a beat boundary
  function automatic int window_pairs();
    bit reached [8][8];
    int granted;
    int total;
    string missing;
    foreach (reached[offset, grant])
      reached[offset][grant] = 1'b0;
    for (int record = 0; record < record_total; record++)
      if (record_kind[record] == 2) begin
        replay_refill_rule(record);
        granted = 0;
        for (int step = 0; step <= 256; step++) begin
          if (step_grants[step] > 0)
            reached[granted % 8][step_grants[step] - 1] = 1'b1;
          granted += step_grants[step];
        end
      end
    total = 0;
    missing = "";
    foreach (reached[offset, grant])
      if (reached[offset][grant])
        total++;
      else
        missing = {missing, $sformatf(" %0d/%0d", offset, grant + 1)};
    if (total != 64)
      fail($sformatf("window_offsets: the tiles reach %0d of the 64 head offset and grant pairs, missing (offset/grant)%s", total, missing));
    return total;
  endfunction

  function automatic int window_words(input int record);
    return int'(wgt_mem[record_first[record]][19:8]);
  endfunction

  // With the last beat held, the tile must stop right after a step that
  // grants all eight lanes with 9 to 15 words of the record left before it.
  function automatic int window_late_stop(input int record, output int left);
    int words;
    int arrived;
    int stop;
    words = window_words(record);
    arrived = 8 * ((words + 7) / 8 - 1);
    replay_refill_rule(record);
    stop = steps_with_words(arrived, words);
    left = words;
    for (int step = 0; step < stop; step++)
      left -= step_grants[step];
    if (stop >= 256 || step_grants[stop] != lanes || left < 9 || left > 15)
      fail($sformatf("window_late_beat: the tile stops at step %0d with %0d of %0d words, after %0d grants with %0d words left",
                     stop, arrived, words, step_grants[stop < 256 ? stop : 255], left));
    return stop;
  endfunction

  function automatic void window_check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  // Cases built from region tables and run with every stream at full rate:
  // the head offset sweep, a lone tile that ends on a five-lane step beside a
  // reference tile, and tiles whose last beat is held behind an eight-lane
  // step near the end of the record.
  task automatic test_window();
    logic [31:0] values [8];
    logic [31:0] first [8];
    logic [31:0] second [8];
    logic [31:0] reference_cycles;
    int pairs;
    int record;
    int stop;
    int grant_step;
    int left;
    string late_summary;
    pulse_reset(1'b1, 1'b0, "");
    psum_ready_pct = 100;
    wgt_gap_pct = 0;
    act_gap_pct = 0;
    scl_gap_pct = 0;
    pause_mode = 1'b0;
    late_summary = "";
    for (int number = 0; number < WINDOW_CASES; number++) begin
      build_window_case(number);
      record = 0;
      while (record_kind[record] != 2)
        record++;

      // every head offset with every grant count
      if (number == WINDOW_OFFSETS) begin
        pairs = window_pairs();
        start_case();
        wait_case_done(20000);
        $display("phase window_offsets: %0d tiles with %0d results correct, %0d of 64 head offset and grant pairs reached",
                 tile_total, psum_total, pairs);
        continue;
      end

      // a lone tile at full rate, with no window stall by the refill rule
      if (number == WINDOW_REFERENCE || number == WINDOW_FIVE) begin
        replay_refill_rule(record);
        if (number == WINDOW_FIVE) begin
          grant_step = 255;
          while (grant_step > 0 && step_grants[grant_step] == 0)
            grant_step--;
          window_check(step_grants[grant_step] == 5 && grant_step <= 253 && (8 - window_words(record) % 8) % 8 < 4,
                       $sformatf("window_last_grant: the tile's last grant is %0d words at step %0d with N %0d",
                                 step_grants[grant_step], grant_step, window_words(record)));
        end
        run_command(CLEAR);
        start_case();
        wait_case_done(20000);
        run_command(SNAPSHOT);
        read_snapshot(values);
        $display("window_last_grant: %s tile, N %0d: CYCLES %0d ADVANCE %0d TILES %0d stalls window %0d bank %0d scale %0d output %0d",
                 number == WINDOW_FIVE ? "five-lane" : "reference", window_words(record), values[0], values[1], values[2],
                 values[3], values[4], values[5], values[6]);
        window_check(values[1] == 256 && values[2] == 1 && values[7] == 0,
                     $sformatf("window_last_grant: ADVANCE %0d TILES %0d ERRORS %0x after one tile", values[1], values[2], values[7]));
        window_check(values[3] == 0 && values[5] == 0 && values[6] == 0,
                     $sformatf("window_last_grant: STALL_WINDOW %0d STALL_SCALE %0d STALL_OUTPUT %0d with every stream at full rate (N %0d)",
                               values[3], values[5], values[6], window_words(record)));
        if (number == WINDOW_REFERENCE) begin
          window_check(values[0] >= 257, $sformatf("window_last_grant: CYCLES %0d for a whole tile", values[0]));
          reference_cycles = values[0];
        end else begin
          window_check(values[0] == reference_cycles,
                       $sformatf("window_last_grant: CYCLES %0d for a tile that ends on five grants at step %0d, expected %0d as the reference tile",
                                 values[0], grant_step, reference_cycles));
          $display("phase window_last_grant: five grants at step %0d leave 0 of %0d words, CYCLES %0d as the reference tile, STALL_WINDOW 0",
                   grant_step, window_words(record), values[0]);
        end
        continue;
      end

      // The last beat waits until the tile has stopped, and the bank until the
      // window is full, so the tile starts with every earlier beat at hand.
      stop = window_late_stop(record, left);
      wgt_step_limit = wgt_total - 1;
      act_beat_limit = 0;
      run_command(CLEAR);
      start_case();
      repeat (400) @(posedge core_clk);
      act_beat_limit = -1;
      while (act_index < 256)
        @(posedge core_clk);
      repeat (2 * stop + 200) @(posedge core_clk);
      #0.1;
      window_check(wgt_index == wgt_total - 1,
                   $sformatf("window_late_beat: %0d of %0d weight beats taken before the last is sent", wgt_index, wgt_total));
      run_command(SNAPSHOT);
      read_snapshot(first);
      window_check(first[1] == 32'(stop) && first[2] == 0 && first[3] != 0,
                   $sformatf("window_late_beat: ADVANCE %0d TILES %0d STALL_WINDOW %0d with the last beat held after eight grants at step %0d, expected ADVANCE %0d",
                             first[1], first[2], first[3], stop, stop));
      repeat (300) @(posedge core_clk);
      #0.1;
      run_command(SNAPSHOT);
      read_snapshot(second);
      window_check(second[1] == first[1] && second[3] - first[3] == second[0] - first[0] && second[0] != first[0],
                   $sformatf("window_late_beat: from ADVANCE %0d CYCLES %0d STALL_WINDOW %0d to %0d, %0d and %0d with the last beat held",
                             first[1], first[0], first[3], second[1], second[0], second[3]));
      wgt_step_limit = -1;
      wait_case_done(20000);
      run_command(SNAPSHOT);
      read_snapshot(values);
      $display("window_late_beat: N %0d, eight grants at step %0d with %0d words left: CYCLES %0d ADVANCE %0d TILES %0d stalls window %0d bank %0d scale %0d output %0d",
               window_words(record), stop, left, values[0], values[1], values[2], values[3], values[4], values[5], values[6]);
      window_check(values[1] == 256 && values[2] == 1 && values[7] == 0 && values[5] == 0 && values[6] == 0,
                   $sformatf("window_late_beat: ADVANCE %0d TILES %0d ERRORS %0x STALL_SCALE %0d STALL_OUTPUT %0d after the tile",
                             values[1], values[2], values[7], values[5], values[6]));
      window_check(values[0] - values[3] == reference_cycles && values[3] > second[3],
                   $sformatf("window_late_beat: CYCLES %0d less STALL_WINDOW %0d is not the reference tile's %0d",
                             values[0], values[3], reference_cycles));
      late_summary = {late_summary, $sformatf(", at step %0d of N %0d with %0d left", stop, window_words(record), left)};
    end
    $display("phase window_late_beat: tiles stopped by the held last beat after eight grants%s, ADVANCE, STALL_WINDOW and results right",
             late_summary);
  endtask

  localparam int RECORD_SCALE_EXPONENTS = 0;
  localparam int RECORD_QUEUED_HEADER = 1;
  localparam int RECORD_HEADER_TLAST = 2;
  localparam int RECORD_SHORT_TILE = 3;

  function automatic string record_phase_name(input int phase);
    case (phase)
      RECORD_SCALE_EXPONENTS: return "scale_exponents";
      RECORD_QUEUED_HEADER: return "queued_header";
      RECORD_HEADER_TLAST: return "header_tlast";
      default: return "short_tile";
    endcase
  endfunction

  // A tile record whose N is below what the refill rule grants. Its results
  // are not specified, so they are drained unchecked.
  function automatic void add_short_tile(input int tensor, input int words);
    logic [127:0] beat;
    int first;
    int beats;
    first = wgt_total;
    beats = (words + 7) / 8;
    beat = '0;
    beat[3:0] = 4'd2;
    beat[4] = tensor[0];
    beat[5] = build_bank[0];
    beat[19:8] = 12'(words);
    append_beat(beat, 1'b0);
    append_beat({random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ)}, 1'b0);
    for (int refill = 0; refill < beats; refill++)
      append_beat({random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ)}, refill == beats - 1);
    for (int group = 0; group < 4 * lanes; group++)
      scl_mem[scl_total + group] = SCALE_ONE;
    scl_total += 4 * lanes;
    for (int position = 0; position < results_per_tile; position++) begin
      psum_mem[psum_total] = {position == results_per_tile - 1, 5'(position), 32'h0};
      psum_total++;
    end
    tile_first_beat[tile_total] = first;
    tile_tensor[tile_total] = tensor;
    tile_unchecked[tile_total] = 1'b1;
    tile_command[tile_total] = 0;
    tile_errors[tile_total] = '0;
    tile_beat_total += wgt_total - first;
    tile_total++;
  endfunction

  function automatic void plan_record_phase(input int phase);
    case (phase)
      RECORD_SCALE_EXPONENTS: begin
        plan_step(STEP_CLEAN, 0, 0, 0);
        plan_step(STEP_TABLE, 64, 0, 0);
        plan_step(STEP_TILE, 0, 0, 0);
        plan_step(STEP_TILE, 1, SNAPSHOT, 32'h0);
      end
      // Counts of 0 give every tile N = 2 * LANES, so a whole record fits in
      // the window and the next header reaches the parser while the tile
      // before it still waits.
      RECORD_QUEUED_HEADER: begin
        plan_step(STEP_CLEAN, 0, 0, 0);
        for (int word = 0; word < 256; word++)
          for (int tensor = 0; tensor < 2; tensor++)
            plan_step(STEP_COUNT, word, tensor, 0);
        plan_step(STEP_TABLE, 64, 0, 0);
        for (int t = 0; t < 4; t++)
          plan_step(STEP_TILE, t % 2, 0, 0);
      end
      RECORD_HEADER_TLAST: begin
        plan_step(STEP_CLEAN, 0, 0, 0);
        plan_step(STEP_TABLE, 64, 0, 0);
        plan_step(STEP_TILE, 0, SNAPSHOT | CLEAR, 32'h2);
        plan_step(STEP_TILE, 1, SNAPSHOT | CLEAR, 32'h2);
        plan_step(STEP_TILE, 0, SNAPSHOT, 32'h0);
      end
      default: begin
        plan_step(STEP_CLEAN, 0, 0, 0);
        plan_step(STEP_TABLE, 64, 0, 0);
        plan_step(STEP_TILE, 0, 0, 0);
        plan_step(STEP_SHORT_TILE, 1, 4, 0);
        for (int t = 0; t < 4; t++)
          plan_step(STEP_TILE, t % 2, 0, 0);
      end
    endcase
  endfunction

  function automatic int integer_of(input logic [31:0] value);
    int magnitude;
    if (value[30:0] == 0)
      return 0;
    magnitude = int'({1'b1, value[22:0]} >> (150 - int'(value[30:23])));
    return value[31] ? -magnitude : magnitude;
  endfunction

  // Row r of tile t takes the exponent field 1 << ((r + 2t) mod 8) in every
  // group, with a random sign and a significand of 1.0 or 1.5. Each product
  // and partial sum is then an integer times a power of two of at most 24
  // bits and at least 2^-126, so the result is exact.
  function automatic void set_exponent_scales();
    logic [15:0] scales [8];
    logic [31:0] result;
    int sum;
    int index;
    int word;
    for (int t = 0; t < tile_total; t++) begin
      for (int row = 0; row < lanes; row++)
        scales[row] = {random32(RNG_SEQ) % 2 == 1, 8'(1 << ((row + 2 * t) % 8)), random32(RNG_SEQ) % 2 == 1 ? 7'h40 : 7'h00};
      for (int group = 0; group < 8; group++)
        for (int row = 0; row < lanes; row++) begin
          index = group * lanes + row;
          word = 4 * lanes * t + index / 2;
          scl_mem[word][16 * (index % 2) +: 16] = scales[row];
        end
      for (int position = 0; position < results_per_tile; position++) begin
        index = results_per_tile * t + position;
        sum = integer_of(psum_mem[index][31:0]);
        if (scales[position / 4][6])
          sum = 3 * sum;
        result = float_of(sum);
        if (sum != 0) begin
          result[31] = result[31] ^ scales[position / 4][15];
          result[30:23] = result[30:23] + scales[position / 4][14:7] - 8'd127 - (scales[position / 4][6] ? 8'd1 : 8'd0);
        end
        psum_mem[index][31:0] = result;
      end
    end
  endfunction

  // The bank is held back until the header of tile 1 has been taken, so it
  // waits behind tile 0, which cannot start.
  // The interface leaves open whether the engine takes the next header while
  // a tile waits for its bank, so the bank is let go after 600 cycles even
  // when the header is still offered.
  task automatic queued_header_run();
    logic [31:0] values [8];
    int waited;
    run_command(CLEAR);
    act_beat_limit = 0;
    start_case();
    waited = 0;
    while (wgt_index < tile_first_beat[1] + 1 && waited < 600) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (40)
      @(posedge core_clk);
    #0.1;
    run_command(SNAPSHOT);
    read_snapshot(values);
    if (values[1] != 0 || values[4] == 0)
      fail($sformatf("queued_header: ADVANCE %0d and STALL_BANK %0d while tile 0 waits for its bank", values[1], values[4]));
    act_beat_limit = -1;
    wait_case_done(20000);
    check_counters(tile_total, tile_total, 1'b0, 0, case_name);
  endtask

  task automatic run_record_phase(input int phase);
    real started;
    started = $realtime;
    plan_record_phase(phase);
    build_planned(record_phase_name(phase));
    case (phase)
      RECORD_SCALE_EXPONENTS: set_exponent_scales();
      RECORD_HEADER_TLAST: begin
        wgt_mem[record_first[0]][128] = 1'b1;
        wgt_mem[tile_first_beat[1]][128] = 1'b1;
        run_command(CLEAR);
      end
      // the tile after the short one is not specified either
      RECORD_SHORT_TILE: tile_unchecked[2] = 1'b1;
      default: ;
    endcase
    if (phase == RECORD_QUEUED_HEADER)
      queued_header_run();
    else
      run_built_case(record_phase_name(phase));
    case (phase)
      RECORD_SCALE_EXPONENTS:
        $display("phase scale_exponents: exponent fields 0x01 to 0x80, one bit each, signs and 1.5 significands give exact results (%0.0f ns)",
                 $realtime - started);
      RECORD_QUEUED_HEADER:
        $display("phase queued_header: tile 1's header waits behind tile 0 held for its bank, results of %0d tiles of both tensors correct (%0.0f ns)",
                 tile_total, $realtime - started);
      RECORD_HEADER_TLAST:
        $display("phase header_tlast: wgt_tlast on a table header and on a tile header each set wgt_last, and both records are followed (%0.0f ns)",
                 $realtime - started);
      default:
        $display("phase short_tile: a tile record with N = 4, then %0d tiles whose last %0d are correct (%0.0f ns)",
                 tile_total - 2, tile_total - 3, $realtime - started);
    endcase
  endtask

  task automatic run_record_phases();
    case (test_name)
      "fpspecial": run_record_phase(RECORD_SCALE_EXPONENTS);
      "hold": run_record_phase(RECORD_QUEUED_HEADER);
      "layer": run_record_phase(RECORD_HEADER_TLAST);
      "pause": run_record_phase(RECORD_SHORT_TILE);
      default: ;
    endcase
  endtask

  // Runs kept apart from sign-off's twelve because they fail on the released
  // RTL. Each stands for a design fault whose fix is the next release.

  // A tile record whose N is far above the refill rule's count is outside
  // the format: its results and those of the next tile are not specified,
  // but the tiles after those are, so the engine must drop the extra words.
  task automatic overlong_record();
    int first;
    int words;
    int extra;
    build_start("overlong_record");
    draft_clean();
    for (int lane = 0; lane < 8; lane++)
      for (int side = 0; side < 2; side++)
        more_starts[lane][side] = 8'(SAFE_LOW + random_below(RNG_SEQ, SAFE_HIGH - SAFE_LOW + 1));
    add_table(64);
    for (int t = 0; t < 5; t++) begin
      first = wgt_total;
      more_tile(t % 2);
      if (t == 1) begin
        words = int'(wgt_mem[first][19:8]);
        extra = (2100 + 7) / 8 - (words + 7) / 8;
        wgt_mem[wgt_total - 1][128] = 1'b0;
        for (int b = 0; b < extra; b++)
          append_beat({random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ)}, b == extra - 1);
        wgt_mem[first][19:8] = 12'd2100;
        tile_unchecked[1] = 1'b1;
        tile_unchecked[2] = 1'b1;
      end
    end
    build_finish();
    start_case();
    wait_case_done(20000);
    $display("phase overlong_record: tile 1 sent with N 2100 (%0d by the rule), tiles 0, 3 and 4 correct", words);
  endtask

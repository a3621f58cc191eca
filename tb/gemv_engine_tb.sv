`timescale 1ns/1ps

module gemv_engine_tb;

  localparam int WGT_DEPTH = 65536;
  localparam int ACT_DEPTH = 131072;
  localparam int SCL_DEPTH = 32768;
  localparam int PSUM_DEPTH = 32768;
  localparam int RECORD_DEPTH = 16384;
  localparam int TILE_DEPTH = 8192;
  localparam int LOAD_DEPTH = 1024;
  localparam int TAG_DEPTH = 4096;

  localparam logic [31:0] ENGINE_ID = 32'h4745_4D56;
  localparam logic [3:0] REVISION = 4'd2;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PARAM = 8'h01;
  localparam logic [7:0] REG_SCRATCH = 8'h02;
  localparam logic [7:0] REG_COMMAND = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_CYCLES = 8'h10;
  localparam logic [7:0] REG_ADVANCE = 8'h11;
  localparam logic [7:0] REG_TILES = 8'h12;
  localparam logic [7:0] REG_ERRORS = 8'h17;

  localparam int SNAPSHOT = 1;
  localparam int CLEAR = 2;

  localparam real CFG_PERIOD = 5.0;
  localparam real RESET_LENGTH = 20.0;

  localparam int RNG_WGT = 0;
  localparam int RNG_ACT = 1;
  localparam int RNG_SCL = 2;
  localparam int RNG_PSUM = 3;
  localparam int RNG_RING = 4;
  localparam int RNG_SEQ = 5;
  localparam int RNG_SEGMENT = 6;
  localparam int RNG_PACE = 7;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_clk = 1'b0;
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
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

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
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // run state
  string test_name = "";
  int seed = 1;
  real period_ns = 0.941;
  real core_high = 0.470;
  real core_low = 0.471;
  real core_start = 0.5;
  real cfg_start = 1.7;
  bit failed = 1'b0;

  longint core_cycle = 0;
  longint cfg_cycle = 0;
  real core_edge_time = -1.0;
  real cfg_edge_time = -1.0;
  bit edge_checks_on = 1'b0;

  // reset tracking, in edges of each clock since the pin last changed
  int core_reset_edges = 0;
  int core_run_edges = 100;
  bit core_recovering = 1'b0;
  int cfg_reset_edges = 0;
  int cfg_run_edges = 100;
  bit cfg_recovering = 1'b0;
  bit ring_checks_on = 1'b0;
  int core_resets = 0;
  int cfg_resets = 0;
  real reset_fall_time = 0.0;
  real reset_release_time = 0.0;
  longint release_cycle = 0;

  // first transfers after a release, checked in the reset runs
  bit first_access_on = 1'b0;
  int resets_in_phase = 0;
  bit stream_first_due = 1'b0;
  int stream_first_edge [3];

  logic [31:0] random_state [8];

  function automatic logic [31:0] random32(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (random32(stream) % 100) < percent;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    if (limit <= 0)
      return 0;
    return int'(random32(stream) % limit);
  endfunction

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (time %0.3f ns, core cycle %0d, cfg cycle %0d)", message, $realtime, core_cycle, cfg_cycle);
    end
    $finish;
  endfunction

  // case data
  logic [128:0] wgt_mem [WGT_DEPTH];
  logic [32:0] act_mem [ACT_DEPTH];
  logic [31:0] scl_mem [SCL_DEPTH];
  logic [37:0] psum_mem [PSUM_DEPTH];
  logic [31:0] count_mem [8];
  string case_name = "";
  int wgt_total = 0;
  int act_total = 0;
  int scl_total = 0;
  int psum_total = 0;
  int tile_total = 0;
  int tile_beat_total = 0;
  int table_total = 0;
  int load_total = 0;
  int results_per_tile = 32;
  int lanes = 8;
  int param_lanes = 0;
  logic [31:0] param_word = '0;
  logic [31:0] identity_mem [2];

  int record_total = 0;
  int record_first [RECORD_DEPTH];
  int record_last [RECORD_DEPTH];
  int record_kind [RECORD_DEPTH];
  int record_tiles_before [RECORD_DEPTH];
  int beat_record [WGT_DEPTH];
  int tile_bank [TILE_DEPTH];
  int tile_release [TILE_DEPTH];
  int tile_load [TILE_DEPTH];
  int load_first_tile [LOAD_DEPTH];
  int tlast_mismatches = 0;
  bit tile_unchecked [TILE_DEPTH];
  int bank_loads = 0;

  // stream settings
  int case_epoch = 0;
  bit case_active = 1'b0;
  bit stream_freeze = 1'b0;
  int wgt_gap_pct = 0;
  int act_gap_pct = 0;
  int scl_gap_pct = 0;
  int psum_ready_pct = 100;
  bit pace_random = 1'b0;
  bit credit_mode = 1'b0;
  bit pause_mode = 1'b0;
  bit hold_mode = 1'b0;
  bit layer_mode = 1'b0;

  // weight source state
  int wgt_epoch_seen = 0;
  int wgt_index = 0;
  int wgt_credit = 0;
  int wgt_junk = 0;
  bit wgt_junk_first = 1'b0;
  bit wgt_junk_on_bus = 1'b0;
  int wgt_junk_accepted = 0;
  bit wgt_pause_pending = 1'b0;
  int wgt_pause_tiles = 0;
  int wgt_pause_extra = 0;
  int tiles_taken = 0;
  int wgt_tile_beats_sent = 0;
  int window_beats = 0;
  longint first_tile_header_cycle = -1;
  bit table_gate_on = 1'b0;
  int table_gate_from = 0;
  int table_gate_record = -1;
  int table_gate_count = 0;
  int wgt_step_limit = -1;

  // activation source state
  int act_epoch_seen = 0;
  int act_index = 0;
  bit load_gate_on = 1'b0;
  int load_gate_from = 0;
  int load_gate_load = -1;
  int load_gate_count = 0;
  int act_layer_waits = 0;
  longint first_load_cycle = -1;
  int act_beat_limit = -1;

  // scale source state
  int scl_epoch_seen = 0;
  int scl_index = 0;
  int scl_hold_cycles = 0;
  int scl_held_cycles = 0;
  int table_beats_in_hold = 0;
  int load_beats_in_hold = 0;
  int scl_beat_limit = -1;

  // result sink state
  int psum_epoch_seen = 0;
  bit psum_live = 1'b0;
  int result_index = 0;
  int tiles_done = 0;
  longint tile_done_cycle [TILE_DEPTH];
  longint last_result_cycle = 0;
  int held_ready_cycles = 0;

  // clocks
  task automatic core_clock();
    #(core_start);
    forever begin
      core_cycle++;
      if (!core_rst_n)
        core_reset_edges++;
      else begin
        core_run_edges++;
        if (core_run_edges > 3)
          core_recovering = 1'b0;
      end
      core_edge_time = $realtime;
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  endtask

  task automatic cfg_clock();
    #(cfg_start);
    forever begin
      cfg_cycle++;
      if (!cfg_rst_n)
        cfg_reset_edges++;
      else begin
        cfg_run_edges++;
        if (cfg_run_edges > 3)
          cfg_recovering = 1'b0;
      end
      cfg_edge_time = $realtime;
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  endtask

  function automatic real clock_phase(input real t, input real start, input real period);
    real offset;
    offset = t - start;
    return offset - period * $floor(offset / period);
  endfunction

  function automatic bit clear_of_edges(input real t);
    real core_phase;
    real cfg_phase;
    core_phase = clock_phase(t, core_start, period_ns);
    cfg_phase = clock_phase(t, cfg_start, CFG_PERIOD);
    return core_phase > 0.06 && core_phase < period_ns - 0.06 && cfg_phase > 0.06 && cfg_phase < CFG_PERIOD - 0.06;
  endfunction

  // A reset pin that changes on a clock edge makes the synchronizer's first
  // sample a race, so both edges of every reset pulse are kept 60 ps clear.
  function automatic real reset_time(input real t);
    real moved;
    moved = t;
    for (int step = 0; step < 400; step++) begin
      if (clear_of_edges(moved) && clear_of_edges(moved + RESET_LENGTH))
        return moved;
      moved = moved + 0.013;
    end
    return moved;
  endfunction

  // case files
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name, "/"};
    foreach (count_mem[i])
      count_mem[i] = '0;
    if (!file_exists({base, "counts.hex"}) || !file_exists({base, "wgt.hex"}) || !file_exists({base, "act.hex"})
        || !file_exists({base, "scl.hex"}) || !file_exists({base, "psum.hex"}))
      fail($sformatf("case %s is missing a file in %s", name, base));
    $readmemh({base, "counts.hex"}, count_mem);
    wgt_total = int'(count_mem[0]);
    act_total = int'(count_mem[1]);
    scl_total = int'(count_mem[2]);
    psum_total = int'(count_mem[3]);
    tile_total = int'(count_mem[4]);
    tile_beat_total = int'(count_mem[5]);
    table_total = int'(count_mem[6]);
    load_total = int'(count_mem[7]);
    if (wgt_total > WGT_DEPTH || act_total > ACT_DEPTH || scl_total > SCL_DEPTH || psum_total > PSUM_DEPTH
        || tile_total > TILE_DEPTH || load_total > LOAD_DEPTH)
      fail($sformatf("case %s exceeds the bench's arrays", name));
    for (int t = 0; t < tile_total; t++)
      tile_unchecked[t] = 1'b0;
    if (tile_total == 0 || psum_total % tile_total != 0 || act_total != 256 * load_total)
      fail($sformatf("case %s has inconsistent counts", name));
    $readmemh({base, "wgt.hex"}, wgt_mem);
    $readmemh({base, "act.hex"}, act_mem);
    $readmemh({base, "scl.hex"}, scl_mem);
    $readmemh({base, "psum.hex"}, psum_mem);
    case_name = name;
    results_per_tile = psum_total / tile_total;
    lanes = results_per_tile / 4;
    if (results_per_tile != 4 * lanes || lanes < 6 || lanes > 8)
      fail($sformatf("case %s has %0d results per tile", name, results_per_tile));
    if (param_lanes != 0 && param_lanes != lanes)
      fail($sformatf("case %s is written for %0d lanes but PARAM reads %0d", name, lanes, param_lanes));
    if (scl_total != tile_total * 4 * lanes)
      fail($sformatf("case %s has %0d scale beats for %0d tiles", name, scl_total, tile_total));
    parse_case();
    if (record_tiles_before[record_total - 1] + (record_kind[record_total - 1] == 2 ? 1 : 0) != tile_total
        || tile_beat_total != count_tile_beats() || table_total != count_records(1))
      fail($sformatf("case %s: records do not match counts.hex", name));
    if (tlast_mismatches != 0)
      fail($sformatf("case %s: %0d records whose wgt_tlast does not match N", name, tlast_mismatches));
    $display("case %s: %0d weight beats, %0d tiles, %0d table records, %0d bank loads, %0d results",
             name, wgt_total, tile_total, table_total, load_total, psum_total);
  endtask

  function automatic int count_records(input int kind);
    int total;
    total = 0;
    for (int r = 0; r < record_total; r++)
      if (record_kind[r] == kind)
        total++;
    return total;
  endfunction

  function automatic int count_tile_beats();
    int total;
    total = 0;
    for (int r = 0; r < record_total; r++)
      if (record_kind[r] == 2)
        total += record_last[r] - record_first[r] + 1;
    return total;
  endfunction

  // Records follow N for tile records, 65 beats for table records and
  // wgt_tlast for any other type, which is how the engine reads them.
  function automatic void parse_case();
    int beat;
    int length;
    int kind;
    int tiles;
    int refill_words;
    int current_load [2];
    logic [127:0] header;
    beat = 0;
    record_total = 0;
    tiles = 0;
    tlast_mismatches = 0;
    while (beat < wgt_total) begin
      header = wgt_mem[beat][127:0];
      if (header[3:0] == 4'd2) begin
        kind = 2;
        refill_words = int'(header[19:8]);
        length = 2 + (refill_words + 7) / 8;
      end else if (header[3:0] == 4'd1) begin
        kind = 1;
        length = 65;
      end else begin
        kind = 0;
        length = 1;
        while (beat + length - 1 < wgt_total - 1 && !wgt_mem[beat + length - 1][128])
          length++;
      end
      if (beat + length > wgt_total) begin
        fail($sformatf("weight stream of case %s ends inside record %0d", case_name, record_total));
        return;
      end
      for (int b = beat; b < beat + length; b++) begin
        beat_record[b] = record_total;
        if (wgt_mem[b][128] != (b == beat + length - 1))
          tlast_mismatches++;
      end
      record_first[record_total] = beat;
      record_last[record_total] = beat + length - 1;
      record_kind[record_total] = kind;
      record_tiles_before[record_total] = tiles;
      if (kind == 2) begin
        tile_bank[tiles] = int'(header[5]);
        tile_release[tiles] = int'(header[6]);
        tiles++;
      end
      record_total++;
      beat += length;
    end
    // loads go to banks 0, 1, 0, 1, and a released bank takes the load two on
    current_load[0] = 0;
    current_load[1] = 1;
    for (int t = 0; t < tiles; t++) begin
      tile_load[t] = current_load[tile_bank[t]];
      if (tile_release[t] != 0)
        current_load[tile_bank[t]] += 2;
    end
    for (int k = 0; k < load_total; k++) begin
      load_first_tile[k] = tiles;
      for (int t = 0; t < tiles; t++)
        if (tile_load[t] >= k) begin
          load_first_tile[k] = t;
          break;
        end
    end
  endfunction

  function automatic logic [127:0] junk_beat(input bit first);
    logic [127:0] beat;
    beat = {random32(RNG_WGT), random32(RNG_WGT), random32(RNG_WGT), random32(RNG_WGT)};
    if (first)
      beat[3:0] = 4'd3 + 4'(random32(RNG_WGT) % 13);
    else
      beat[3:0] = 4'd1 + 4'(random32(RNG_WGT) % 2);
    return beat;
  endfunction

  // a record of an unknown type, dropped up to its wgt_tlast
  task automatic send_junk(input int beats);
    wgt_junk_first = 1'b1;
    wgt_junk = beats;
  endtask

  // weight source
  always @(posedge core_clk) begin : weight_source
    bit fire;
    bit bus_valid;
    bit offer;
    int record;
    fire = wgt_tvalid && wgt_tready;
    bus_valid = wgt_tvalid;
    if (wgt_epoch_seen != case_epoch) begin
      wgt_epoch_seen = case_epoch;
      wgt_index = 0;
      wgt_credit = 128;
      wgt_junk_on_bus = 1'b0;
      wgt_pause_pending = 1'b0;
      tiles_taken = 0;
      wgt_tile_beats_sent = 0;
      window_beats = 0;
      first_tile_header_cycle = -1;
      table_gate_on = 1'b0;
      table_gate_record = -1;
      fire = 1'b0;
      bus_valid = 1'b0;
    end else if (stream_freeze) begin
      fire = 1'b0;
      bus_valid = 1'b1;
      wgt_tvalid <= 1'b1;
    end
    if (!stream_freeze) begin
      if (fire) begin
        if (wgt_junk_on_bus) begin
          wgt_junk_on_bus = 1'b0;
          wgt_junk_accepted++;
          if (wgt_junk > 0)
            wgt_junk--;
        end else begin
          record = beat_record[wgt_index];
          if (wgt_index == record_first[record] && record_kind[record] == 2) begin
            if (tiles_taken == 0)
              first_tile_header_cycle = core_cycle;
            tiles_taken++;
          end
          if (record_kind[record] == 2)
            wgt_tile_beats_sent++;
          if (first_tile_header_cycle >= 0)
            window_beats++;
          if (wgt_index == record_last[record]) begin
            if (table_gate_on && table_gate_record == record)
              table_gate_on = 1'b0;
            if (pause_mode) begin
              wgt_pause_pending = 1'b1;
              wgt_pause_tiles = tiles_taken;
              wgt_pause_extra = random_below(RNG_WGT, 24);
            end
          end
          wgt_index++;
        end
        bus_valid = 1'b0;
      end
      if (credit_mode) begin
        wgt_credit += 32;
        if (wgt_credit > 128)
          wgt_credit = 128;
      end
      if (wgt_pause_pending) begin
        if (result_index >= results_per_tile * wgt_pause_tiles) begin
          if (wgt_pause_extra > 0)
            wgt_pause_extra--;
          else
            wgt_pause_pending = 1'b0;
        end
      end
      if (!bus_valid) begin
        offer = 1'b0;
        if (wgt_junk > 0) begin
          wgt_tdata <= junk_beat(wgt_junk_first);
          wgt_tlast <= wgt_junk == 1;
          wgt_junk_first = 1'b0;
          wgt_junk_on_bus = 1'b1;
          offer = 1'b1;
        end else if (case_active && wgt_index < wgt_total && !wgt_pause_pending) begin
          offer = 1'b1;
          record = beat_record[wgt_index];
          if (credit_mode && wgt_credit < 128)
            offer = 1'b0;
          if (hold_mode && wgt_index == record_first[record] && record_kind[record] == 1
              && record_tiles_before[record] > 0) begin
            if (table_gate_record != record) begin
              table_gate_record = record;
              table_gate_from = results_per_tile * (record_tiles_before[record] - 1);
              table_gate_on = 1'b1;
              table_gate_count++;
            end
            if (result_index < table_gate_from)
              offer = 1'b0;
          end
          if (wgt_step_limit >= 0 && wgt_index >= wgt_step_limit)
            offer = 1'b0;
          if (offer && wgt_index > 0 && chance(RNG_WGT, wgt_gap_pct))
            offer = 1'b0;
          if (offer) begin
            wgt_tdata <= wgt_mem[wgt_index][127:0];
            wgt_tlast <= wgt_mem[wgt_index][128];
            if (credit_mode)
              wgt_credit -= 128;
          end
        end
        if (!offer) begin
          wgt_tdata <= {random32(RNG_WGT), random32(RNG_WGT), random32(RNG_WGT), random32(RNG_WGT)};
          wgt_tlast <= random32(RNG_WGT) % 2 == 1;
        end
        wgt_tvalid <= offer;
      end
    end
  end

  // activation source
  always @(posedge core_clk) begin : activation_source
    bit fire;
    bit bus_valid;
    bit offer;
    int load;
    fire = act_tvalid && act_tready;
    bus_valid = act_tvalid;
    if (act_epoch_seen != case_epoch) begin
      act_epoch_seen = case_epoch;
      act_index = 0;
      first_load_cycle = -1;
      load_gate_on = 1'b0;
      load_gate_load = -1;
      fire = 1'b0;
      bus_valid = 1'b0;
    end else if (stream_freeze) begin
      fire = 1'b0;
      bus_valid = 1'b1;
      act_tvalid <= 1'b1;
    end
    if (!stream_freeze) begin
      if (fire) begin
        act_index++;
        if (act_index % 256 == 0)
          bank_loads++;
        if (act_index == 256)
          first_load_cycle = core_cycle;
        if (act_index % 256 == 0 && load_gate_on && load_gate_load == act_index / 256 - 1)
          load_gate_on = 1'b0;
        bus_valid = 1'b0;
      end
      if (!bus_valid) begin
        offer = 1'b0;
        if (case_active && act_index < act_total) begin
          offer = 1'b1;
          load = act_index / 256;
          if (act_index % 256 == 0 && load >= 1) begin
            // the next layer's bank is sent once every earlier result has left
            if (layer_mode && result_index < results_per_tile * load_first_tile[load]) begin
              offer = 1'b0;
              if (load_gate_load != load) begin
                load_gate_load = load;
                act_layer_waits++;
              end
            end
            if (hold_mode && load >= 2 && load_first_tile[load] >= 1) begin
              if (load_gate_load != load) begin
                load_gate_load = load;
                load_gate_from = results_per_tile * (load_first_tile[load] - 1);
                load_gate_on = 1'b1;
                load_gate_count++;
              end
              if (result_index < load_gate_from)
                offer = 1'b0;
            end
          end
          if (offer && act_index > 0 && chance(RNG_ACT, act_gap_pct))
            offer = 1'b0;
          if (act_beat_limit >= 0 && act_index >= act_beat_limit)
            offer = 1'b0;
        end
        if (offer) begin
          act_tdata <= act_mem[act_index][31:0];
          act_tlast <= act_mem[act_index][32];
        end else begin
          act_tdata <= random32(RNG_ACT);
          act_tlast <= random32(RNG_ACT) % 2 == 1;
        end
        act_tvalid <= offer;
      end
    end
  end

  // With a reload pending, the last group's scales of the tile before it are
  // held back, so the drain waits with the stall high while the table or bank
  // is written. They are let go after 3000 cycles in case the engine needs
  // them first.
  function automatic int last_group_scale(input int tile);
    return 4 * lanes * tile + 4 * lanes - lanes / 2;
  endfunction

  function automatic bit scale_held();
    int from;
    from = scl_total;
    if (table_gate_on)
      from = last_group_scale(table_gate_from / results_per_tile);
    if (load_gate_on && last_group_scale(load_gate_from / results_per_tile) < from)
      from = last_group_scale(load_gate_from / results_per_tile);
    return scl_hold_cycles < 3000 && scl_index >= from;
  endfunction

  // scale source
  always @(posedge core_clk) begin : scale_source
    bit fire;
    bit bus_valid;
    bit offer;
    fire = scl_valid && scl_ready;
    bus_valid = scl_valid;
    if (scl_epoch_seen != case_epoch) begin
      scl_epoch_seen = case_epoch;
      scl_index = 0;
      fire = 1'b0;
      bus_valid = 1'b0;
    end else if (stream_freeze) begin
      fire = 1'b0;
      bus_valid = 1'b1;
      scl_valid <= 1'b1;
    end
    if (table_gate_on || load_gate_on)
      scl_hold_cycles++;
    else
      scl_hold_cycles = 0;
    if (scale_held()) begin
      scl_held_cycles++;
      if (wgt_tvalid && wgt_tready && table_gate_on && beat_record[wgt_index] == table_gate_record)
        table_beats_in_hold++;
      if (act_tvalid && act_tready && load_gate_on)
        load_beats_in_hold++;
    end
    if (!stream_freeze) begin
      if (fire) begin
        scl_index++;
        bus_valid = 1'b0;
      end
      if (!bus_valid) begin
        offer = case_active && scl_index < scl_total && !(scl_index > 0 && chance(RNG_SCL, scl_gap_pct));
        if (scale_held())
          offer = 1'b0;
        if (scl_beat_limit >= 0 && scl_index >= scl_beat_limit)
          offer = 1'b0;
        scl_data <= offer ? scl_mem[scl_index] : random32(RNG_SCL);
        scl_valid <= offer;
      end
    end
  end

  // result sink
  always @(posedge core_clk) begin : result_sink
    logic [37:0] expected;
    logic [37:0] seen;
    int position;
    bit gate;
    if (psum_epoch_seen != case_epoch) begin
      psum_epoch_seen = case_epoch;
      result_index = 0;
      tiles_done = 0;
      psum_live = 1'b1;
    end else if (psum_live && psum_tvalid && psum_tready) begin
      if (result_index >= psum_total)
        fail($sformatf("case %s: result beyond the %0d expected: tdata %08x tuser %02x tlast %0d",
                       case_name, psum_total, psum_tdata, psum_tuser, psum_tlast));
      expected = psum_mem[result_index];
      seen = {psum_tlast, psum_tuser, psum_tdata};
      // results of a tile that starts with its tensor flagged are not specified
      if (tile_unchecked[result_index / results_per_tile])
        expected[31:0] = seen[31:0];
      position = result_index % results_per_tile;
      if (expected[37] != (position == results_per_tile - 1) || expected[36:32] != 5'(position))
        fail($sformatf("case %s: psum.hex entry %0d has the wrong row, token or last bit", case_name, result_index));
      if (seen !== expected)
        fail($sformatf("case %s: result %0d (tile %0d, row %0d, token %0d): expected tdata %08x tuser %02x tlast %0d, got tdata %08x tuser %02x tlast %0d",
                       case_name, result_index, result_index / results_per_tile, position / 4, position % 4,
                       expected[31:0], expected[36:32], expected[37], psum_tdata, psum_tuser, psum_tlast));
      result_index++;
      last_result_cycle = core_cycle;
      if (psum_tlast) begin
        tile_done_cycle[tiles_done] = core_cycle;
        tiles_done++;
      end
    end
    gate = (table_gate_on && result_index >= table_gate_from) || (load_gate_on && result_index >= load_gate_from);
    if (gate)
      held_ready_cycles++;
    psum_tready <= !gate && chance(RNG_PSUM, psum_ready_pct);
  end

  // traffic pace changes every 128 cycles in the backpressure runs
  always @(posedge core_clk) begin : pace
    int choice [4];
    if (pace_random && core_cycle % 128 == 0) begin
      for (int s = 0; s < 4; s++)
        choice[s] = random_below(RNG_PACE, 8);
      wgt_gap_pct <= choice[0] < 3 ? 0 : choice[0] < 5 ? 20 : choice[0] < 7 ? 60 : 95;
      act_gap_pct <= choice[1] < 3 ? 0 : choice[1] < 5 ? 30 : choice[1] < 7 ? 70 : 95;
      scl_gap_pct <= choice[2] < 3 ? 0 : choice[2] < 5 ? 40 : choice[2] < 7 ? 80 : 98;
      psum_ready_pct <= choice[3] < 3 ? 100 : choice[3] < 5 ? 70 : choice[3] < 7 ? 30 : 5;
    end
  end

  // reduction-ring segment
  logic [287:0] segment_history [2];
  int segment_samples = 0;
  int segment_checks = 0;
  int segment_checks_in_reset = 0;

  always @(posedge core_clk) begin : segment_check
    if (segment_samples >= 2) begin
      if (ring_out !== segment_history[1])
        fail($sformatf("ring_out differs from ring_in two cycles earlier (core_rst_n %0d)", core_rst_n));
      segment_checks++;
      if (!core_rst_n)
        segment_checks_in_reset++;
    end
    segment_history[1] = segment_history[0];
    segment_history[0] = ring_in;
    if (segment_samples < 2)
      segment_samples++;
    for (int w = 0; w < 9; w++)
      ring_in[32 * w +: 32] <= random32(RNG_SEGMENT);
  end

  // stream rules and reset behaviour at the core ports
  logic [127:0] last_wgt_tdata;
  logic last_wgt_tvalid = 1'b0;
  logic last_wgt_tready = 1'b0;
  logic last_wgt_tlast;
  logic [31:0] last_act_tdata;
  logic last_act_tvalid = 1'b0;
  logic last_act_tready = 1'b0;
  logic last_act_tlast;
  logic [31:0] last_scl_data;
  logic last_scl_valid = 1'b0;
  logic last_scl_ready = 1'b0;
  logic [37:0] last_psum;
  logic last_psum_tvalid = 1'b0;
  logic last_psum_tready = 1'b0;
  int ready_fall_edge [3];
  int ready_rise_edge [3];
  int first_handshake_edge [3];

  always @(posedge core_clk) begin : port_rules
    bit in_reset;
    bit valid_must_be_low;
    bit excused;
    in_reset = (!core_rst_n && core_reset_edges >= 3) || (core_recovering && core_run_edges <= 2);
    valid_must_be_low = (!core_rst_n && core_reset_edges >= 4) || (core_recovering && core_run_edges <= 3);
    excused = !core_rst_n || core_recovering;
    // the domain is in reset from the third edge after the pin falls to the
    // second edge after it rises, so no ready may be high at those edges
    if (in_reset && (wgt_tready || scl_ready || act_tready))
      fail($sformatf("ready high at a core_clk edge in reset (edge %0d after the fall, %0d after the release): wgt %0d scl %0d act %0d",
                     core_reset_edges, core_rst_n ? core_run_edges : 0, wgt_tready, scl_ready, act_tready));
    if (valid_must_be_low && psum_tvalid)
      fail("psum_tvalid high while the core domain is in reset");
    if (!core_rst_n && core_reset_edges <= 3) begin
      if (wgt_tready)
        ready_fall_edge[0] = core_reset_edges;
      if (scl_ready)
        ready_fall_edge[1] = core_reset_edges;
      if (act_tready)
        ready_fall_edge[2] = core_reset_edges;
    end
    if (core_rst_n && core_run_edges <= 1000) begin
      if (wgt_tready && ready_rise_edge[0] == 0)
        ready_rise_edge[0] = core_run_edges;
      if (scl_ready && ready_rise_edge[1] == 0)
        ready_rise_edge[1] = core_run_edges;
      if (act_tready && ready_rise_edge[2] == 0)
        ready_rise_edge[2] = core_run_edges;
    end
    if (!excused) begin
      if (last_wgt_tvalid && !last_wgt_tready && (!wgt_tvalid || wgt_tdata !== last_wgt_tdata || wgt_tlast !== last_wgt_tlast))
        fail("weight beat withdrawn or changed before wgt_tready");
      if (last_act_tvalid && !last_act_tready && (!act_tvalid || act_tdata !== last_act_tdata || act_tlast !== last_act_tlast))
        fail("activation beat withdrawn or changed before act_tready");
      if (last_scl_valid && !last_scl_ready && (!scl_valid || scl_data !== last_scl_data))
        fail("scale beat withdrawn or changed before scl_ready");
      if (last_psum_tvalid && !last_psum_tready && (!psum_tvalid || {psum_tlast, psum_tuser, psum_tdata} !== last_psum))
        fail($sformatf("result withdrawn or changed before psum_tready: was %010x, now valid %0d %010x",
                       last_psum, psum_tvalid, {psum_tlast, psum_tuser, psum_tdata}));
      if ($isunknown({wgt_tready, scl_ready, act_tready, psum_tvalid}))
        fail("unknown ready or valid output");
      if (psum_tvalid && $isunknown({psum_tlast, psum_tuser, psum_tdata}))
        fail("unknown result while psum_tvalid is high");
    end
    last_wgt_tdata = wgt_tdata;
    last_wgt_tvalid = wgt_tvalid;
    last_wgt_tready = wgt_tready;
    last_wgt_tlast = wgt_tlast;
    last_act_tdata = act_tdata;
    last_act_tvalid = act_tvalid;
    last_act_tready = act_tready;
    last_act_tlast = act_tlast;
    last_scl_data = scl_data;
    last_scl_valid = scl_valid;
    last_scl_ready = scl_ready;
    last_psum = {psum_tlast, psum_tuser, psum_tdata};
    last_psum_tvalid = psum_tvalid;
    last_psum_tready = psum_tready;
  end

  // The first beat of the next case waits on each stream through the core
  // reset, so the edge at which ready first rises must also take that beat.
  // The synchronizer's two or three cycles and the ready register put that
  // edge at the fourth or fifth after the release.
  always @(posedge core_clk) begin : first_beats
    bit ready [3];
    bit offered [3];
    string stream_names [3];
    stream_names = '{"wgt", "scl", "act"};
    if (stream_first_due && core_rst_n) begin
      ready = '{wgt_tready, scl_ready, act_tready};
      offered = '{wgt_tvalid && wgt_tdata === wgt_mem[0][127:0] && wgt_tlast === wgt_mem[0][128],
                  scl_valid && scl_data === scl_mem[0],
                  act_tvalid && act_tdata === act_mem[0][31:0] && act_tlast === act_mem[0][32]};
      for (int s = 0; s < 3; s++)
        if (stream_first_edge[s] == 0 && ready[s]) begin
          if (!offered[s])
            fail($sformatf("%s ready rose at edge %0d after the core release without the first beat of case %s on the bus",
                           stream_names[s], core_run_edges, case_name));
          stream_first_edge[s] = core_run_edges;
        end
      if (core_run_edges >= 5)
        for (int s = 0; s < 3; s++)
          if (stream_first_edge[s] == 0)
            fail($sformatf("%s ready still low at edge %0d after the core release", stream_names[s], core_run_edges));
      if (stream_first_edge[0] != 0 && stream_first_edge[1] != 0 && stream_first_edge[2] != 0)
        stream_first_due = 1'b0;
    end
  end

  // outputs change only just after an edge of their own clock
  always @(wgt_tready or scl_ready or act_tready or psum_tvalid or psum_tlast or psum_tuser or psum_tdata or ring_out)
    if (edge_checks_on && $realtime != core_edge_time)
      fail("a core_clk output changed between core_clk edges");

  always @(cfg_out_valid or cfg_out_data)
    if (edge_checks_on && $realtime != cfg_edge_time)
      fail("a register ring output changed between cfg_clk edges");

  // register ring source, one frame per cfg_clk cycle
  logic [47:0] ring_queue [$];
  int ring_queue_tag [$];
  int ring_bus_tag = 0;
  int ring_next_tag = 1;
  bit ring_noise = 1'b0;
  int ring_response_state [TAG_DEPTH];
  logic [31:0] ring_response_data [TAG_DEPTH];
  real ring_capture_time [TAG_DEPTH];
  int ring_frames = 0;
  int ring_dropped = 0;
  int ring_noise_frames = 0;

  function automatic logic [7:0] unmapped_address();
    logic [7:0] address;
    address = 8'(random32(RNG_RING));
    while (address <= 8'h04 || (address >= 8'h10 && address <= 8'h17))
      address = 8'(random32(RNG_RING));
    return address;
  endfunction

  // Frames at PARAM that the node answers, ignores or passes on. Half carry
  // data with bits 7:4 clear, so a REVISION term outside the node's own read
  // shows in frames that pass.
  function automatic logic [48:0] param_frame();
    logic [31:0] pick;
    logic [31:0] data;
    logic [5:0] hop;
    pick = random32(RNG_RING);
    data = random32(RNG_RING);
    if (pick[0])
      data[7:4] = 4'd0;
    hop = 6'(random32(RNG_RING) % 63 + 1);
    case (pick[3:1])
      3'd0: return {1'b1, 1'b0, 1'b0, 6'd0, REG_PARAM, data};
      3'd1: return {1'b1, 1'b1, 1'b0, 6'd0, REG_PARAM, data};
      3'd2, 3'd3: return {1'b1, pick[4], 1'b0, hop, REG_PARAM, data};
      3'd4, 3'd5: return {1'b1, pick[4], 1'b1, pick[5] ? hop : 6'd0, REG_PARAM, data};
      default: return {1'b0, pick[4] & pick[5], 1'b0, 6'd0, REG_PARAM, data};
    endcase
  endfunction

  function automatic logic [48:0] noise_frame();
    logic [31:0] pick;
    logic write;
    logic response;
    logic [5:0] hop;
    logic [7:0] address;
    pick = random32(RNG_RING);
    write = pick[0];
    response = pick[3:1] == 3'd0;
    hop = pick[6:4] == 3'd0 ? 6'(random32(RNG_RING) % 63 + 1) : 6'd0;
    case (pick[10:8])
      3'd0: address = REG_ID;
      3'd1: address = REG_PARAM;
      3'd2: address = REG_SCRATCH;
      3'd3: address = REG_SCRATCH;
      3'd4: address = REG_STATUS;
      3'd5: address = 8'h10 + 8'(pick[13:11]);
      default: address = unmapped_address();
    endcase
    if (write && !response && hop == 0 && address == REG_COMMAND)
      address = REG_SCRATCH;
    return {(pick[15:14] != 2'd0 || cfg_recovering), write, response, hop, address, random32(RNG_RING)};
  endfunction

  always @(posedge cfg_clk) begin : ring_source
    logic [48:0] frame;
    int tag;
    tag = 0;
    if (ring_queue.size() > 0) begin
      frame = {1'b1, ring_queue.pop_front()};
      tag = ring_queue_tag.pop_front();
    end else if ((!cfg_rst_n || cfg_recovering) && cfg_cycle % 2 == 0) begin
      // PARAM reads in every second cycle around a cfg reset, which the
      // node must drop with cfg_out_data at 0
      frame = {1'b1, 2'b00, 6'd0, REG_PARAM, random32(RNG_RING) & 32'hFFFF_FF0F};
    end else if (ring_noise) begin
      frame = random32(RNG_RING) % 4 == 0 ? param_frame() : noise_frame();
      ring_noise_frames++;
    end else begin
      case (random32(RNG_RING) % 4)
        0: frame = {1'b0, 2'b10, 6'd0, REG_SCRATCH, random32(RNG_RING)};
        1: frame = {1'b0, 16'(random32(RNG_RING)), random32(RNG_RING)};
        default: frame = param_frame();
      endcase
    end
    cfg_in_valid <= frame[48];
    cfg_in_data <= frame[47:0];
    ring_bus_tag <= tag;
  end

  // register ring checker, with STATUS and the snapshots left to the tests
  logic [31:0] scratch_model = '0;
  bit pending_valid = 1'b0;
  bit pending_dropped = 1'b0;
  bit pending_dynamic = 1'b0;
  bit pending_idle = 1'b0;
  bit pending_param = 1'b0;
  logic [47:0] pending_expected;
  logic [47:0] pending_frame;
  int pending_tag = 0;
  int scratch_writes = 0;

  // cfg_out_data is compared in every cfg_clk cycle once the power-on reset
  // has reached the node
  longint ring_first_checked = -1;
  longint ring_last_checked = -1;
  int ring_cycles_checked = 0;
  int ring_idle_checked = 0;
  int ring_reset_checked = 0;
  int param_reads_checked = 0;
  int param_reads_dropped = 0;
  int param_idle_frames = 0;
  int param_passing_frames = 0;
  int param_writes = 0;
  int param_reads_after_reset = 0;

  // PARAM by field
  function automatic void check_param(input logic [31:0] value, input string what);
    if ($isunknown(value))
      fail($sformatf("PARAM %s reads %08x with unknown bits", what, value));
    if (param_lanes == 0 && (value[3:0] < 4'd6 || value[3:0] > 4'd8))
      fail($sformatf("PARAM %s: LANES (bits 3:0) reads %0d, expected 6 to 8", what, value[3:0]));
    if (param_lanes != 0 && value[3:0] != 4'(param_lanes))
      fail($sformatf("PARAM %s: LANES (bits 3:0) reads %0d, expected %0d", what, value[3:0], param_lanes));
    if (value[7:4] != REVISION)
      fail($sformatf("PARAM %s: REVISION (bits 7:4) reads %0d, expected %0d", what, value[7:4], REVISION));
    if (value[31:8] != 24'd0)
      fail($sformatf("PARAM %s: bits 31:8 read %06x, expected 0", what, value[31:8]));
  endfunction

  function automatic string frame_kind(input logic [47:0] frame);
    string access;
    access = frame[47] ? "write" : "read";
    if (frame[46])
      return $sformatf("answered %s of %02x, hop count %0d", access, frame[39:32], frame[45:40]);
    if (frame[45:40] != 0)
      return $sformatf("%s of %02x for another node, hop count %0d", access, frame[39:32], frame[45:40]);
    return $sformatf("%s of %02x", access, frame[39:32]);
  endfunction

  function automatic bit register_value(input logic [7:0] address, output logic [31:0] value);
    value = '0;
    case (address)
      REG_ID: value = ENGINE_ID;
      REG_PARAM: begin
        if (param_lanes == 0)
          return 1'b0;
        value = {24'd0, REVISION, 4'(param_lanes)};
      end
      REG_SCRATCH: value = scratch_model;
      REG_COMMAND: value = '0;
      REG_STATUS: return 1'b0;
      default: if (address >= 8'h10 && address <= 8'h17) return 1'b0;
    endcase
    return 1'b1;
  endfunction

  always @(posedge cfg_clk) begin : ring_checker
    bit node_reset;
    logic [47:0] frame;
    logic [31:0] value;
    logic [47:0] seen;
    seen = cfg_out_data;
    if (ring_checks_on && pending_valid) begin
      if (ring_first_checked < 0)
        ring_first_checked = cfg_cycle;
      ring_last_checked = cfg_cycle;
      ring_cycles_checked++;
      if (pending_idle) begin
        ring_idle_checked++;
        if (cfg_out_valid !== 1'b0 || cfg_out_data !== 48'd0)
          fail($sformatf("register ring: cfg_out_valid %0d, cfg_out_data %012x after a cycle with cfg_in_valid low and %012x on cfg_in_data",
                         cfg_out_valid, cfg_out_data, pending_frame));
      end else if (pending_dropped) begin
        ring_reset_checked++;
        if (cfg_out_valid !== 1'b0 || cfg_out_data !== 48'd0)
          fail($sformatf("register ring frame came out although the node was in reset: %012x after a %s", cfg_out_data,
                         frame_kind(pending_frame)));
        if (pending_tag != 0)
          ring_response_state[pending_tag] = 2;
      end else if (cfg_out_valid !== 1'b1) begin
        fail($sformatf("register ring frame lost: expected %012x", pending_expected));
      end else if (pending_param) begin
        if (seen[47:32] !== pending_expected[47:32])
          fail($sformatf("register ring read of PARAM: expected control %04x, got frame %012x", pending_expected[47:32], seen));
        check_param(seen[31:0], "in the ring checker");
        param_reads_checked++;
        if (pending_tag != 0) begin
          ring_response_data[pending_tag] = seen[31:0];
          ring_response_state[pending_tag] = 1;
        end
      end else if (pending_dynamic) begin
        if (seen[47:32] != pending_expected[47:32])
          fail($sformatf("register ring read of %02x: expected control %04x, got frame %012x", pending_expected[39:32], pending_expected[47:32], seen));
        if (pending_expected[39:32] == REG_STATUS && seen[31:2] != 0)
          fail($sformatf("STATUS reads %08x with undefined bits set", seen[31:0]));
        if (pending_tag != 0) begin
          ring_response_data[pending_tag] = seen[31:0];
          ring_response_state[pending_tag] = 1;
        end
      end else begin
        if (seen !== pending_expected)
          fail($sformatf("register ring: %s: expected frame %012x, got %012x", frame_kind(pending_frame), pending_expected, seen));
        if (pending_tag != 0) begin
          ring_response_data[pending_tag] = seen[31:0];
          ring_response_state[pending_tag] = 1;
        end
      end
    end else if (ring_checks_on && (cfg_out_valid !== 1'b0 || cfg_out_data !== 48'd0)) begin
      fail($sformatf("register ring frame out with no frame in: %012x", cfg_out_data));
    end

    node_reset = (!cfg_rst_n && cfg_reset_edges >= 3) || (cfg_recovering && cfg_run_edges <= 2);
    if (!cfg_rst_n && cfg_reset_edges >= 3)
      ring_checks_on = 1'b1;
    frame = cfg_in_data;
    pending_tag = ring_bus_tag;
    pending_valid = 1'b1;
    pending_dropped = 1'b0;
    pending_dynamic = 1'b0;
    pending_idle = 1'b0;
    pending_param = 1'b0;
    pending_expected = '0;
    pending_frame = frame;
    if (pending_tag != 0)
      ring_capture_time[pending_tag] = $realtime;
    if (node_reset) begin
      scratch_model = '0;
      pending_dropped = 1'b1;
      if (cfg_in_valid)
        ring_dropped++;
      if (cfg_in_valid && frame[47:32] == {2'b00, 6'd0, REG_PARAM})
        param_reads_dropped++;
    end else if (!cfg_in_valid) begin
      pending_dropped = 1'b1;
      pending_idle = 1'b1;
      if (frame[47:32] == {2'b00, 6'd0, REG_PARAM})
        param_idle_frames++;
    end else begin
      ring_frames++;
      if (frame[39:32] == REG_PARAM && (frame[46] || frame[45:40] != 0))
        param_passing_frames++;
      if (frame[46]) begin
        pending_expected = frame;
      end else if (frame[45:40] != 0) begin
        pending_expected = {frame[47:46], frame[45:40] - 6'd1, frame[39:0]};
      end else if (frame[47]) begin
        pending_expected = {2'b11, 6'd0, frame[39:0]};
        if (frame[39:32] == REG_SCRATCH) begin
          scratch_model = frame[31:0];
          scratch_writes++;
        end
        if (frame[39:32] == REG_PARAM)
          param_writes++;
      end else if (frame[39:32] == REG_PARAM) begin
        pending_param = 1'b1;
        void'(register_value(REG_PARAM, value));
        pending_expected = {2'b01, 6'd0, REG_PARAM, value};
      end else begin
        pending_dynamic = !register_value(frame[39:32], value);
        pending_expected = {2'b01, 6'd0, frame[39:32], value};
      end
    end
  end

  // register ring access
  task automatic ring_send(input logic [47:0] frame, output int tag);
    tag = ring_next_tag;
    ring_next_tag = ring_next_tag % (TAG_DEPTH - 1) + 1;
    ring_response_state[tag] = 0;
    ring_queue.push_back(frame);
    ring_queue_tag.push_back(tag);
  endtask

  task automatic ring_wait(input int tag);
    int waited;
    int limit;
    waited = 0;
    limit = 200 + ring_queue.size();
    while (ring_response_state[tag] == 0) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > limit)
        fail("register ring frame never answered");
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    int tag;
    ring_send({2'b00, 6'd0, address, random32(RNG_SEQ)}, tag);
    ring_wait(tag);
    if (ring_response_state[tag] != 1)
      fail($sformatf("read of register %02x dropped outside a reset", address));
    value = ring_response_data[tag];
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    int tag;
    ring_send({2'b10, 6'd0, address, value}, tag);
    ring_wait(tag);
    if (ring_response_state[tag] != 1)
      fail($sformatf("write of register %02x dropped outside a reset", address));
  endtask

  longint command_write_cycle = 0;
  longint command_done_cycle = 0;

  int write_tag;
  int status_tag;
  int snapshot_tag;

  // COMMAND write, then STATUS in the next frame and until BUSY falls

  task automatic send_command(input int bits);
    ring_send({2'b10, 6'd0, REG_COMMAND, 32'(bits)}, write_tag);
    ring_send({2'b00, 6'd0, REG_STATUS, 32'h0}, status_tag);
    ring_send({2'b00, 6'd0, REG_TILES + 8'(random_below(RNG_SEQ, 6)), 32'hFFFF_FFFF}, snapshot_tag);
  endtask

  task automatic run_command(input int bits);
    send_command(bits);
    finish_command(bits);
  endtask

  task automatic finish_command(input int bits);
    logic [31:0] status;
    int polls;
    ring_wait(write_tag);
    command_write_cycle = longint'($floor((ring_capture_time[write_tag] - core_start) / period_ns)) + 1;
    ring_wait(status_tag);
    status = ring_response_data[status_tag];
    if (status != 32'h1)
      fail($sformatf("STATUS %08x in the frame after COMMAND %0d, expected BUSY and not SNAPPED", status, bits));
    ring_wait(snapshot_tag);
    if (ring_response_data[snapshot_tag] != 0)
      fail($sformatf("snapshot register reads %08x while a command is BUSY", ring_response_data[snapshot_tag]));
    polls = 0;
    while (status[0]) begin
      register_read(REG_STATUS, status);
      polls++;
      if (polls > 100)
        fail($sformatf("COMMAND %0d never finished", bits));
    end
    command_done_cycle = core_cycle;
    if (status != ((bits & SNAPSHOT) != 0 ? 32'h2 : 32'h0))
      fail($sformatf("STATUS %08x after COMMAND %0d", status, bits));
  endtask

  task automatic read_snapshot(output logic [31:0] values [8]);
    for (int r = 0; r < 8; r++)
      register_read(REG_CYCLES + 8'(r), values[r]);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02x reads %08x, expected %08x", what, address, value, expected));
  endtask

  // The model writes ID and PARAM into every case as registers.hex. The
  // fields are checked against the interface first, so a stale file cannot
  // hide a wrong field.
  task automatic check_identity();
    string path;
    logic [31:0] value;
    path = "tests/cases/short/registers.hex";
    if (!file_exists(path))
      fail($sformatf("%s is missing", path));
    identity_mem[0] = '0;
    identity_mem[1] = '1;
    $readmemh(path, identity_mem);
    if (identity_mem[0] !== ENGINE_ID)
      fail($sformatf("%s gives ID %08x, expected %08x", path, identity_mem[0], ENGINE_ID));
    if ($isunknown(identity_mem[1]) || identity_mem[1] == '1)
      fail($sformatf("%s gives no PARAM word", path));
    expect_register(REG_ID, ENGINE_ID, "ID");
    register_read(REG_PARAM, value);
    check_param(value, "after power-on");
    if (value !== identity_mem[1])
      fail($sformatf("PARAM reads %08x, %s gives %08x", value, path, identity_mem[1]));
    param_lanes = int'(value[3:0]);
    param_word = value;
  endtask

  // a PARAM read once the node runs again after a reset
  task automatic check_param_after_reset(input string what);
    logic [31:0] value;
    register_read(REG_PARAM, value);
    check_param(value, what);
    if (value !== param_word)
      fail($sformatf("PARAM %s reads %08x, expected %08x", what, value, param_word));
    param_reads_after_reset++;
  endtask

  // counts of tile completions seen at the result port
  function automatic int tiles_done_by(input longint cycle);
    int count;
    count = 0;
    for (int t = 0; t < tiles_done; t++)
      if (tile_done_cycle[t] <= cycle)
        count++;
    return count;
  endfunction

  // snapshot at the end of a case, counted from a reset or from a CLEAR
  logic [31:0] counter_values [8];
  // a SNAPSHOT applied in traffic loses the events of its cycle
  int events_lost = 0;

  task automatic check_counters(input int first_tiles, input int last_tiles, input bit cleared_in_traffic,
                                input logic [31:0] errors, input string what);
    logic [31:0] values [8];
    run_command(SNAPSHOT);
    read_snapshot(values);
    counter_values = values;
    $display("%s: CYCLES %0d ADVANCE %0d TILES %0d stalls window %0d bank %0d scale %0d output %0d ERRORS %0x",
             what, values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7]);
    if (values[2] < 32'(first_tiles) || values[2] > 32'(last_tiles))
      fail($sformatf("%s: TILES %0d, expected %0d to %0d", what, values[2], first_tiles, last_tiles));
    if (!cleared_in_traffic) begin
      if (values[1] + 32'(events_lost) < 32'(256 * last_tiles) || values[1] > 32'(256 * last_tiles))
        fail($sformatf("%s: ADVANCE %0d, expected %0d", what, values[1], 256 * last_tiles));
      if (values[0] < values[1] + values[2])
        fail($sformatf("%s: CYCLES %0d below ADVANCE plus one step 0 per tile", what, values[0]));
    end else begin
      // up to two tiles can have advanced before a CLEAR and left after it
      if (values[1] + 512 < 256 * values[2] || values[1] > 32'(256 * tile_total))
        fail($sformatf("%s: ADVANCE %0d does not fit TILES %0d", what, values[1], values[2]));
      if (values[0] < values[1])
        fail($sformatf("%s: CYCLES %0d below ADVANCE", what, values[0]));
    end
    if (values[7] != errors)
      fail($sformatf("%s: ERRORS %0x, expected %0x", what, values[7], errors));
  endtask

  // cases
  task automatic start_case();
    case_epoch++;
    case_active = 1'b1;
    stream_freeze = 1'b0;
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic wait_case_done(input int limit);
    int idle;
    int last_progress;
    int progress;
    idle = 0;
    last_progress = -1;
    while (!(result_index == psum_total && wgt_index == wgt_total && act_index == act_total && scl_index == scl_total)) begin
      @(posedge core_clk);
      #0.1;
      progress = result_index + wgt_index + act_index + scl_index;
      if (progress != last_progress) begin
        last_progress = progress;
        idle = 0;
      end else begin
        idle++;
        if (idle > limit)
          fail($sformatf("case %s hangs: results %0d/%0d, weight beats %0d/%0d, activation beats %0d/%0d, scale beats %0d/%0d, wgt %0d/%0d act %0d/%0d scl %0d/%0d psum %0d/%0d",
                         case_name, result_index, psum_total, wgt_index, wgt_total, act_index, act_total, scl_index, scl_total,
                         wgt_tvalid, wgt_tready, act_tvalid, act_tready, scl_valid, scl_ready, psum_tvalid, psum_tready));
      end
    end
    case_active = 1'b0;
    repeat (4) @(posedge core_clk);
    #0.1;
  endtask

  task automatic wait_results(input int target);
    int idle;
    int last;
    idle = 0;
    last = result_index;
    while (result_index < target) begin
      @(posedge core_clk);
      if (result_index != last) begin
        last = result_index;
        idle = 0;
      end else begin
        idle++;
        if (idle > 20000)
          fail($sformatf("case %s hangs at result %0d of %0d", case_name, result_index, psum_total));
      end
    end
  endtask

  task automatic run_case(input string name);
    load_case(name);
    start_case();
    wait_case_done(20000);
    $display("case %s: %0d results correct", name, psum_total);
  endtask

  // resets
  task automatic assert_resets(input bit core, input bit cfg);
    if (core) begin
      core_reset_edges = 0;
      core_rst_n = 1'b0;
      core_resets++;
      bank_loads = 0;
      for (int s = 0; s < 3; s++) begin
        ready_fall_edge[s] = 0;
        ready_rise_edge[s] = 0;
      end
    end
    if (cfg) begin
      cfg_reset_edges = 0;
      cfg_rst_n = 1'b0;
      cfg_resets++;
    end
  endtask

  task automatic release_resets(input bit core, input bit cfg);
    if (core) begin
      core_run_edges = 0;
      core_recovering = 1'b1;
      core_rst_n = 1'b1;
    end
    if (cfg) begin
      cfg_run_edges = 0;
      cfg_recovering = 1'b1;
      cfg_rst_n = 1'b1;
    end
  endtask

  // A reset of the minimum length at a time clear of both clocks' edges.
  // With the core reset the streams keep their valids high, switch to the
  // first beats of next_case once ready must be low, and offer them until the
  // first cycle in which ready is high again.
  task automatic pulse_reset(input bit core, input bit cfg, input string next_case);
    real fall;
    fall = reset_time($realtime + 0.2);
    #(fall - $realtime);
    reset_fall_time = fall;
    if (core) begin
      stream_freeze = 1'b1;
      psum_live = 1'b0;
    end
    assert_resets(core, cfg);
    if (core) begin
      wait (core_reset_edges >= 3);
      #0.1;
      if (next_case != "") begin
        load_case(next_case);
        case_epoch++;
        case_active = 1'b1;
      end else begin
        case_epoch++;
        case_active = 1'b0;
      end
      stream_freeze = 1'b0;
    end
    #(fall + RESET_LENGTH - $realtime);
    reset_release_time = $realtime;
    release_cycle = core_cycle;
    if (first_access_on) begin
      stream_first_due = core && next_case != "";
      for (int s = 0; s < 3; s++)
        stream_first_edge[s] = 0;
    end
    release_resets(core, cfg);
    if (first_access_on)
      send_first_frames(cfg && resets_in_phase % 2 == 1);
    if (core)
      wait (!core_recovering);
    if (cfg)
      wait (!cfg_recovering);
    check_param_after_reset($sformatf("after the %s reset", core && cfg ? "core and cfg" : core ? "core" : "cfg"));
    if (core)
      fork
        begin
          repeat (30) @(posedge core_clk);
          $display("core reset %0d: ready last high at edge %0d/%0d/%0d after the fall (wgt/scl/act, 0 = low), first high at edge %0d/%0d/%0d after the release",
                   core_resets, ready_fall_edge[0], ready_fall_edge[1], ready_fall_edge[2], ready_rise_edge[0], ready_rise_edge[1], ready_rise_edge[2]);
        end
      join_none
  endtask

  // register ring frames from the first cfg_clk edge at which the node and
  // the cfg end of the command crossing are out of reset (the third after
  // the release), either a SCRATCH write or a SNAPSHOT first
  int lead_tag = 0;
  int idle_status_tag = 0;
  real lead_edge_time;

  task automatic send_first_frames(input bit scratch_leads);
    int tag;
    @(posedge cfg_clk);
    #0.1;
    lead_edge_time = cfg_edge_time + 2.0 * CFG_PERIOD;
    idle_status_tag = 0;
    if (scratch_leads) begin
      ring_send({2'b10, 6'd0, REG_SCRATCH, random32(RNG_SEQ)}, lead_tag);
      ring_send({2'b00, 6'd0, REG_SCRATCH, random32(RNG_SEQ)}, tag);
      ring_send({2'b00, 6'd0, REG_STATUS, random32(RNG_SEQ)}, idle_status_tag);
      send_command(SNAPSHOT);
    end else begin
      send_command(SNAPSHOT);
      lead_tag = write_tag;
      ring_send({2'b10, 6'd0, REG_SCRATCH, random32(RNG_SEQ)}, tag);
      ring_send({2'b00, 6'd0, REG_SCRATCH, random32(RNG_SEQ)}, tag);
    end
  endtask

  // After a core reset the counters start from 0, and after a cfg reset
  // alone they keep counting, so TILES must match the tiles seen to leave.
  task automatic check_first_frames(input bit core);
    logic [31:0] values [8];
    longint elapsed;
    finish_command(SNAPSHOT);
    if (ring_capture_time[lead_tag] < lead_edge_time - 0.001 || ring_capture_time[lead_tag] > lead_edge_time + 0.001)
      fail("first frame after the release not taken at the third cfg_clk edge");
    if (idle_status_tag != 0 && ring_response_data[idle_status_tag] !== 32'h0)
      fail($sformatf("STATUS reads %08x after a cfg reset, expected 0", ring_response_data[idle_status_tag]));
    elapsed = core_cycle - release_cycle;
    read_snapshot(values);
    if (core) begin
      if (values[0] != 0 || values[1] != 0 || values[2] != 0 || values[7] != 0)
        fail($sformatf("snapshot after a core reset: CYCLES %0d ADVANCE %0d TILES %0d ERRORS %0x, expected 0",
                       values[0], values[1], values[2], values[7]));
      for (int c = 3; c < 7; c++)
        if (longint'(values[c]) > elapsed)
          fail($sformatf("stall counter %02x reads %0d, %0d core cycles after a core reset", 8'h10 + c, values[c], elapsed));
    end else begin
      if (values[2] < 32'(tiles_done_by(command_write_cycle - 2)) || values[2] > 32'(tiles_done_by(command_done_cycle + 2)))
        fail($sformatf("TILES %0d after a cfg reset, %0d to %0d tiles seen to leave", values[2],
                       tiles_done_by(command_write_cycle - 2), tiles_done_by(command_done_cycle + 2)));
      if (values[0] < values[1] || values[7] != 0)
        fail($sformatf("snapshot after a cfg reset: CYCLES %0d ADVANCE %0d ERRORS %0x", values[0], values[1], values[7]));
    end
    $display("phase first_access: %s at cfg_clk edge 3 after the release, streams first ready at core_clk edge %0d/%0d/%0d (wgt/scl/act, 0 = not reset), snapshot CYCLES %0d ADVANCE %0d TILES %0d",
             idle_status_tag != 0 ? "SCRATCH write" : "SNAPSHOT", stream_first_edge[0], stream_first_edge[1], stream_first_edge[2],
             values[0], values[1], values[2]);
  endtask

  task automatic wait_random_point(input int part, input int parts);
    int target;
    target = psum_total * part / parts + random_below(RNG_SEQ, psum_total / parts);
    wait_results(target);
    repeat (random_below(RNG_SEQ, 300)) @(posedge core_clk);
    #0.1;
  endtask

  // tests
  task automatic test_workload();
    logic [31:0] values [8];
    longint window;
    longint clear_cycle;
    longint total_cycles;
    real advance_pct;
    real bits_per_weight;
    real stream_bits;
    load_case("workload");
    credit_mode = 1'b1;
    psum_ready_pct = 100;
    run_command(CLEAR);
    clear_cycle = command_write_cycle;
    start_case();
    wait_case_done(20000);
    run_command(SNAPSHOT);
    total_cycles = command_done_cycle - clear_cycle;
    read_snapshot(values);
    $display("workload: CYCLES %0d ADVANCE %0d TILES %0d stalls window %0d bank %0d scale %0d output %0d ERRORS %0x",
             values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7]);
    window = last_result_cycle - first_tile_header_cycle;
    advance_pct = 100.0 * real'(values[1]) / real'(values[0]);
    bits_per_weight = 128.0 * real'(wgt_tile_beats_sent) / (real'(tile_total) * real'(lanes) * 256.0);
    stream_bits = 128.0 * real'(window_beats) / real'(window);
    $display("workload: %0d cycles from the first tile header to the last result, %0d weight beats in it", window, window_beats);
    $display("FIGURE lane_advance_pct %0.2f", advance_pct);
    $display("FIGURE workload_cycles %0d", values[0]);
    $display("FIGURE bits_per_weight %0.4f", bits_per_weight);
    $display("FIGURE stream_bits_per_cycle %0.3f", stream_bits);
    if (values[1] != 32'(256 * tile_total))
      fail($sformatf("ADVANCE %0d, expected 256 per tile, %0d", values[1], 256 * tile_total));
    if (values[2] != 32'(tile_total))
      fail($sformatf("TILES %0d, expected %0d", values[2], tile_total));
    if (values[7] != 0)
      fail($sformatf("ERRORS %0x after the workload", values[7]));
    // busy starts a few cycles after the first header and can pause between
    // layers, so CYCLES may be up to 2% plus 64 cycles under the port window
    if (longint'(values[0]) > window + 2 || longint'(values[0]) < window - window / 50 - 64)
      fail($sformatf("CYCLES %0d does not match the %0d cycles seen at the ports", values[0], window));
    for (int s = 3; s < 7; s++)
      if (longint'(values[s]) > total_cycles)
        fail($sformatf("stall counter %02x reads %0d, more than the %0d cycles since CLEAR", 8'h10 + s, values[s], total_cycles));
    if (wgt_tile_beats_sent != tile_beat_total)
      fail("tile-record beats sent differ from counts.hex");
    if (advance_pct < 95.0)
      fail($sformatf("lanes advance on %0.2f%% of cycles, under 95%%", advance_pct));
  endtask

  task automatic test_backpressure();
    string cases [5];
    int first;
    int done_at_write;
    int done_at_finish;
    cases[0] = "basic";
    cases[1] = "reload";
    cases[2] = "short";
    cases[3] = "fpspecial";
    cases[4] = "refill";
    first = seed % 4;
    pace_random = 1'b1;
    for (int c = 0; c < 5; c++) begin
      if (c > 0)
        pulse_reset(1'b1, 1'b0, "");
      load_case(c < 4 ? cases[(first + c) % 4] : cases[4]);
      start_case();
      // a CLEAR in mid-traffic, then TILES counts the tiles that follow it
      wait_results(psum_total / 3);
      #0.1;
      run_command(CLEAR);
      done_at_write = tiles_done_by(command_write_cycle - 2);
      done_at_finish = tiles_done_by(command_done_cycle + 2);
      wait_case_done(40000);
      $display("case %s: %0d results correct under backpressure", case_name, psum_total);
      check_counters(tile_total - done_at_finish, tile_total - done_at_write, 1'b1, 0, case_name);
    end
  endtask

  task automatic test_hold();
    psum_ready_pct = 80;
    wgt_gap_pct = 10;
    act_gap_pct = 10;
    scl_gap_pct = 10;
    hold_mode = 1'b1;
    run_case("reload");
    $display("hold: %0d table records and %0d bank loads sent with psum_tready held low for %0d cycles",
             table_gate_count, load_gate_count, held_ready_cycles);
    $display("hold: scales held for %0d cycles, in which %0d table beats and %0d bank beats were taken",
             scl_held_cycles, table_beats_in_hold, load_beats_in_hold);
    if (table_gate_count == 0 || load_gate_count == 0)
      fail("the reload case gives no table record or bank reload after a tile");
    check_counters(tile_total, tile_total, 1'b0, 0, "reload");
  endtask

  task automatic test_layer();
    layer_mode = 1'b1;
    psum_ready_pct = 90;
    run_case("reload");
    $display("layer: %0d bank loads waited for every earlier result", act_layer_waits);
    check_counters(tile_total, tile_total, 1'b0, 0, "reload");
    pulse_reset(1'b1, 1'b0, "");
    run_case("basic");
    check_counters(tile_total, tile_total, 1'b0, 0, "basic");
  endtask

  task automatic test_pause();
    pause_mode = 1'b1;
    run_case("short");
    check_counters(tile_total, tile_total, 1'b0, 0, "short");
    pulse_reset(1'b1, 1'b0, "");
    run_case("basic");
    check_counters(tile_total, tile_total, 1'b0, 0, "basic");
    pulse_reset(1'b1, 1'b0, "");
    load_case("refill");
    stepwise_first_tile();
  endtask

  // refill words granted at each step of a tile record, by the refill rule
  int step_grants [257];

  function automatic void replay_refill_rule(input int record);
    logic [127:0] header;
    logic [127:0] state_beat;
    logic [31:0] table_word;
    logic [15:0] entry;
    logic [7:0] states [8][2];
    logic [63:0] buffers [8];
    int held [8];
    int table_record;
    int words;
    int next;
    int available;
    int bits;
    int half;
    header = wgt_mem[record_first[record]][127:0];
    words = int'(header[19:8]);
    table_record = -1;
    for (int r = 0; r < record; r++)
      if (record_kind[r] == 1)
        table_record = r;
    if (table_record < 0) begin
      fail($sformatf("case %s: tile record %0d comes before any table record", case_name, record));
      return;
    end
    state_beat = wgt_mem[record_first[record] + 1][127:0];
    for (int lane = 0; lane < lanes; lane++) begin
      states[lane][0] = state_beat[16 * lane +: 8];
      states[lane][1] = state_beat[16 * lane + 8 +: 8];
      buffers[lane] = '0;
      held[lane] = 0;
    end
    next = 0;
    for (int step = 0; step <= 256; step++) begin
      step_grants[step] = 0;
      for (int lane = 0; lane < lanes; lane++) begin
        available = held[lane];
        if (step >= 1) begin
          half = (step - 1) % 2;
          table_word = wgt_mem[record_first[table_record] + 1 + states[lane][half] / 4][32 * (states[lane][half] % 4) +: 32];
          entry = header[4] ? table_word[31:16] : table_word[15:0];
          bits = int'(entry[7:4]);
          states[lane][half] = entry[15:8] + 8'(buffers[lane] & ((64'd1 << bits) - 64'd1));
          buffers[lane] = buffers[lane] >> bits;
          available -= bits;
        end
        if (step <= 255 && held[lane] < 24) begin
          if (next >= words) begin
            fail($sformatf("case %s: tile record %0d holds %0d refill words, step %0d wants more", case_name, record, words, step));
            return;
          end
          buffers[lane] |= 64'(wgt_mem[record_first[record] + 2 + next / 8][16 * (next % 8) +: 16]) << available;
          available += 16;
          next++;
          step_grants[step]++;
        end
        held[lane] = available;
      end
    end
    if (next != words)
      fail($sformatf("case %s: tile record %0d holds %0d refill words, the rule grants %0d", case_name, record, words, next));
  endfunction

  // Decode steps (1 to 256) that a tile takes when only the first `arrived`
  // refill words of its record have come in. A step waits while the words
  // left in the window after the grants before it are fewer than
  // min(LANES, words of the record not yet granted).
  function automatic int steps_with_words(input int arrived, input int words);
    int granted;
    int left;
    granted = 0;
    for (int step = 0; step <= 255; step++) begin
      left = words - granted;
      if (arrived - granted < (left < lanes ? left : lanes))
        return step > 0 ? step - 1 : 0;
      granted += step_grants[step];
    end
    return 256;
  endfunction

  // The first tile record of the case is sent one refill beat at a time, and
  // after each beat ADVANCE must show the lanes stopped where the stall rule
  // says. The rest of the case then runs as usual.
  task automatic stepwise_first_tile();
    int record;
    int words;
    int beats;
    int expected;
    int previous;
    logic [31:0] advance;
    record = 0;
    while (record_kind[record] != 2)
      record++;
    replay_refill_rule(record);
    words = int'(wgt_mem[record_first[record]][19:8]);
    beats = record_last[record] - record_first[record] - 1;
    repeat (4) @(posedge cfg_clk);
    #0.1;
    run_command(CLEAR);
    wgt_step_limit = record_first[record] + 2;
    start_case();
    while (act_index < 256)
      @(posedge core_clk);
    previous = 0;
    for (int beat = 0; beat <= beats; beat++) begin
      wgt_step_limit = record_first[record] + 2 + beat;
      while (wgt_index < wgt_step_limit)
        @(posedge core_clk);
      expected = steps_with_words(8 * beat, words);
      repeat (2 * (expected - previous) + 64)
        @(posedge core_clk);
      #0.1;
      run_command(SNAPSHOT);
      register_read(REG_ADVANCE, advance);
      if (advance != 32'(expected))
        fail($sformatf("case %s: ADVANCE %0d with %0d of %0d refill beats sent, expected %0d",
                       case_name, advance, beat, beats, expected));
      previous = expected;
    end
    wgt_step_limit = -1;
    $display("case %s: first tile sent a beat at a time, %0d stops checked", case_name, beats + 1);
    wait_case_done(20000);
    $display("case %s: %0d results correct", case_name, psum_total);
    check_counters(tile_total, tile_total, 1'b0, 0, case_name);
  endtask

  // Results leave slowly here, so the engine stays busy from the start of the
  // first tile (its header and its bank both taken) to the last result, and
  // CYCLES must match that window closely.
  task automatic test_fpspecial();
    longint window;
    wgt_gap_pct = 20;
    act_gap_pct = 20;
    scl_gap_pct = 20;
    psum_ready_pct = 12;
    run_case("fpspecial");
    check_counters(tile_total, tile_total, 1'b0, 0, "fpspecial");
    window = last_result_cycle - (first_load_cycle > first_tile_header_cycle ? first_load_cycle : first_tile_header_cycle);
    if (longint'(counter_values[0]) > window + 2 || longint'(counter_values[0]) < window - 64)
      fail($sformatf("CYCLES %0d does not match the %0d busy cycles seen at the ports", counter_values[0], window));
  endtask

  // register ring
  task automatic sweep_addresses(input bit writes);
    int tags [256];
    logic [31:0] value;
    if (writes)
      for (int a = 0; a < 256; a++)
        if (a != REG_COMMAND)
          ring_send({2'b10, 6'd0, 8'(a), random32(RNG_SEQ)}, tags[a]);
    for (int a = 0; a < 256; a++)
      ring_send({2'b00, 6'd0, 8'(a), random32(RNG_SEQ)}, tags[a]);
    ring_wait(tags[255]);
    repeat (2) @(posedge cfg_clk);
    for (int a = 0; a < 256; a++) begin
      if (ring_response_state[tags[a]] != 1)
        fail($sformatf("read of address %02x not answered", a));
      value = ring_response_data[tags[a]];
      if ((a == REG_STATUS || (a >= 8'h10 && a <= 8'h17)) && value != 0)
        fail($sformatf("address %02x reads %08x with SNAPPED low", a, value));
    end
  endtask

  function automatic string counter_name(input int index);
    case (index)
      0: return "CYCLES";
      1: return "ADVANCE";
      2: return "TILES";
      3: return "STALL_WINDOW";
      4: return "STALL_BANK";
      5: return "STALL_SCALE";
      6: return "STALL_OUTPUT";
      default: return "ERRORS";
    endcase
  endfunction

  // the snapshot registers must still read these values
  task automatic expect_snapshot(input logic [31:0] values [8], input string what);
    for (int r = 0; r < 8; r++)
      expect_register(REG_CYCLES + 8'(r), values[r], $sformatf("%s held until the next SNAPSHOT, %s", counter_name(r), what));
  endtask

  // A COMMAND captured near a core_clk edge makes the first synchronizer
  // sample a race, so the write is sent at a cfg_clk edge that puts its
  // capture, two edges later, at least 60 ps from every core_clk edge.
  task automatic aligned_snapshot();
    real capture;
    real phase;
    do begin
      @(posedge cfg_clk);
      #0.1;
      capture = cfg_edge_time + 2.0 * CFG_PERIOD;
      phase = clock_phase(capture, core_start, period_ns);
    end while (phase < 0.06 || phase > period_ns - 0.06);
    run_command(SNAPSHOT);
    if (ring_capture_time[write_tag] < capture - 0.001 || ring_capture_time[write_tag] > capture + 0.001)
      fail("stall_counters: command frame not captured at the planned edge");
  endtask

  // Two SNAPSHOTs around a stall that holds in every cycle between them,
  // with the first snapshot read again after the stalled count has moved
  // on. Each command is applied a fixed number of core cycles after its
  // capture and the event of that cycle is lost, so the stall counter and
  // (while a tile is busy) CYCLES rise by one less than the cycles between
  // the two captures.
  task automatic stall_interval(input int counter, input bit busy, output logic [31:0] first [8],
                                output logic [31:0] second [8]);
    longint first_write;
    longint span;
    logic [31:0] rise;
    logic [31:0] busy_rise;
    aligned_snapshot();
    first_write = command_write_cycle;
    read_snapshot(first);
    repeat (400) @(posedge core_clk);
    #0.1;
    expect_snapshot(first, $sformatf("%0d core cycles into a stall on %s", core_cycle - first_write, counter_name(counter)));
    aligned_snapshot();
    read_snapshot(second);
    span = command_write_cycle - first_write;
    rise = second[counter] - first[counter];
    busy_rise = second[0] - first[0];
    $display("stall_counters: %s from %0d to %0d and CYCLES from %0d to %0d in %0d core cycles, ADVANCE %0d, TILES %0d",
             counter_name(counter), first[counter], second[counter], first[0], second[0], span, first[1], first[2]);
    if (longint'(rise) + 1 != span)
      fail($sformatf("stall_counters: %s rose by %0d in %0d core cycles, expected a stalled cycle in each but the applied one",
                     counter_name(counter), rise, span));
    if (busy ? longint'(busy_rise) + 1 != span : busy_rise != 0)
      fail($sformatf("stall_counters: CYCLES rose by %0d in %0d core cycles of a stall on %s", busy_rise, span, counter_name(counter)));
    if (second[1] != first[1] || second[2] != first[2])
      fail($sformatf("stall_counters: ADVANCE %0d to %0d and TILES %0d to %0d during a stall on %s",
                     first[1], second[1], first[2], second[2], counter_name(counter)));
    for (int s = 3; s < 7; s++)
      if (s != counter && second[s] != first[s])
        fail($sformatf("stall_counters: %s from %0d to %0d during a stall on %s alone", counter_name(s), first[s], second[s],
                       counter_name(counter)));
  endtask

  // The basic case with one cause of stall after another: no bank, no
  // scales, no space for results, and the weight stream stopped halfway into
  // tile 2's record. Each stall freezes the case until the bench lets the
  // stream go, and no other stall counter may move meanwhile. The last
  // snapshot is read again once the case is done.
  task automatic test_stall_counters();
    int tile_record [3];
    int tiles;
    int beats;
    int words;
    int stop_step;
    logic [31:0] first [8];
    logic [31:0] bank_values [8];
    logic [31:0] scale_values [8];
    logic [31:0] output_values [8];
    logic [31:0] window_values [8];
    load_case("basic");
    tiles = 0;
    for (int r = 0; r < record_total && tiles < 3; r++)
      if (record_kind[r] == 2) begin
        tile_record[tiles] = r;
        tiles++;
      end
    if (tiles < 3)
      fail("stall_counters: case basic has fewer than three tiles");
    beats = (record_last[tile_record[2]] - record_first[tile_record[2]] - 1) / 2;
    words = int'(wgt_mem[record_first[tile_record[2]]][19:8]);
    replay_refill_rule(tile_record[2]);
    stop_step = steps_with_words(8 * beats, words);
    if (stop_step >= 256)
      fail($sformatf("stall_counters: tile 2 decodes to the end with %0d of its refill beats", beats));

    wgt_gap_pct = 0;
    act_gap_pct = 0;
    scl_gap_pct = 0;
    psum_ready_pct = 0;
    wgt_step_limit = record_first[tile_record[2]] + 2 + beats;
    act_beat_limit = 0;
    scl_beat_limit = 0;
    run_command(CLEAR);
    start_case();

    // bank
    wait_weights(record_first[tile_record[0]] + 2);
    repeat (100) @(posedge core_clk);
    #0.1;
    stall_interval(4, 1'b0, first, bank_values);
    if (first[0] != 0 || first[1] != 0 || first[2] != 0 || first[4] == 0)
      fail($sformatf("stall_counters: CYCLES %0d ADVANCE %0d TILES %0d STALL_BANK %0d with the tile waiting for its bank",
                     first[0], first[1], first[2], first[4]));

    // scales, after the first group of tile 0 (32 steps)
    act_beat_limit = -1;
    while (act_index < 256)
      @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    #0.1;
    stall_interval(5, 1'b1, first, scale_values);
    if (first[1] < 32 || first[1] >= 256 || first[2] != 0)
      fail($sformatf("stall_counters: ADVANCE %0d TILES %0d with the drain waiting for the first scales", first[1], first[2]));

    // output, with tile 0's results held and tile 1 at its last group
    scl_beat_limit = -1;
    while (!psum_tvalid)
      @(posedge core_clk);
    repeat (400) @(posedge core_clk);
    #0.1;
    stall_interval(6, 1'b1, first, output_values);
    if (first[1] < 512 || first[1] >= 768 || first[2] != 0)
      fail($sformatf("stall_counters: ADVANCE %0d TILES %0d with tile 1 waiting for the output buffer", first[1], first[2]));

    // window, where the refill rule stops tile 2
    psum_ready_pct = 100;
    wait_results(2 * results_per_tile);
    repeat (400) @(posedge core_clk);
    #0.1;
    stall_interval(3, 1'b1, first, window_values);
    if (first[1] != 32'(512 + stop_step) || first[2] != 2)
      fail($sformatf("stall_counters: ADVANCE %0d TILES %0d with tile 2 stopped by the window, expected %0d and 2",
                     first[1], first[2], 512 + stop_step));

    // CYCLES, ADVANCE and TILES move on after the last stall
    wgt_step_limit = -1;
    wait_case_done(20000);
    expect_snapshot(window_values, "after the case");
    check_counters(tile_total, tile_total, 1'b0, 0, "stall_counters");
    for (int c = 0; c < 7; c++)
      if (counter_values[c] < window_values[c] || (c < 3 && counter_values[c] == window_values[c]))
        fail($sformatf("stall_counters: %s %0d after the case, %0d at the window stall", counter_name(c), counter_values[c],
                       window_values[c]));
    $display("phase stall_counters: STALL_BANK %0d, STALL_SCALE %0d, STALL_OUTPUT %0d and STALL_WINDOW %0d, tile 2 stopped at step %0d",
             bank_values[4], scale_values[5], output_values[6], window_values[3], stop_step);
  endtask

  task automatic test_ring();
    int tag;
    int tags [64];
    logic [31:0] value;
    logic [31:0] data;
    logic [5:0] hop;
    logic [31:0] values [8];
    logic [47:0] frame;
    int tiles_mid_low;
    int tiles_mid_high;
    logic [31:0] mid_tiles;
    int junk_at_start;
    int tile_records;

    // every address, before and after a write to each
    sweep_addresses(1'b0);
    sweep_addresses(1'b1);
    register_write(REG_SCRATCH, 32'hFFFF_FFFF);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    register_write(REG_SCRATCH, 32'h0);
    expect_register(REG_SCRATCH, 32'h0, "SCRATCH");
    register_write(REG_SCRATCH, 32'hA5C3_0F96);
    expect_register(REG_COMMAND, 32'h0, "COMMAND");

    // hop counts 1 to 63 pass with the count less one and no access
    for (int h = 1; h < 64; h++) begin
      frame = {1'b1, 1'b0, 6'(h), REG_SCRATCH, random32(RNG_SEQ)};
      ring_send(frame, tags[h]);
    end
    ring_wait(tags[63]);
    for (int h = 1; h < 64; h++) begin
      frame = {1'b0, 1'b0, 6'(h), REG_COMMAND, 32'h3};
      ring_send(frame, tags[h]);
    end
    ring_wait(tags[63]);
    // responses pass unchanged
    for (int h = 0; h < 64; h++) begin
      frame = {random32(RNG_SEQ) % 2 == 1, 1'b1, 6'(h), h % 2 == 0 ? REG_SCRATCH : REG_COMMAND, random32(RNG_SEQ)};
      ring_send(frame, tags[h]);
    end
    ring_wait(tags[63]);
    expect_register(REG_SCRATCH, 32'hA5C3_0F96, "SCRATCH after frames that pass");
    expect_register(REG_STATUS, 32'h0, "STATUS after frames that pass");

    // PARAM ignores writes, and frames at 0x01 for other nodes or already
    // answered pass with their data, between reads that the node answers
    for (int h = 0; h < 64; h++) begin
      data = random32(RNG_SEQ);
      if (h % 2 == 0)
        data[7:4] = 4'd0;
      hop = h == 0 ? 6'd1 : 6'(h);
      ring_send({2'b10, 6'd0, REG_PARAM, data}, tag);
      ring_send({2'b00, hop, REG_PARAM, data}, tag);
      ring_send({2'b10, hop, REG_PARAM, ~data}, tag);
      ring_send({2'b01, 6'(h), REG_PARAM, data}, tag);
      ring_send({2'b11, 6'(h), REG_PARAM, ~data}, tag);
      ring_send({2'b00, 6'd0, REG_PARAM, data}, tags[h]);
    end
    ring_wait(tags[63]);
    for (int h = 0; h < 64; h++)
      if (ring_response_data[tags[h]] !== param_word)
        fail($sformatf("PARAM reads %08x between frames that pass, expected %08x", ring_response_data[tags[h]], param_word));
    expect_register(REG_PARAM, param_word, "PARAM after writes to it");

    // back-to-back random traffic, checked frame by frame
    ring_noise = 1'b1;
    repeat (600) @(posedge cfg_clk);
    ring_noise = 1'b0;
    repeat (4) @(posedge cfg_clk);

    // commands with no bit set, and CLEAR, leave SNAPPED low
    register_write(REG_COMMAND, 32'h0);
    expect_register(REG_STATUS, 32'h0, "STATUS after an empty COMMAND");
    register_write(REG_COMMAND, 32'hFFFF_FFFC);
    expect_register(REG_STATUS, 32'h0, "STATUS after a COMMAND without SNAPSHOT or CLEAR");
    run_command(CLEAR);
    expect_register(REG_TILES, 32'h0, "snapshot with SNAPPED low");

    // Every error bit is set by a record of unknown type, a tile record with
    // wgt_tlast missing, one with wgt_tlast on its state beat and a bank load
    // with act_tlast on beat 100. The engine still follows N and 256 beats.
    load_case("basic");
    tile_records = 0;
    for (int r = 0; r < record_total; r++)
      if (record_kind[r] == 2) begin
        if (tile_records == 0)
          wgt_mem[record_last[r]][128] = 1'b0;
        if (tile_records == 1)
          wgt_mem[record_first[r] + 1][128] = 1'b1;
        tile_records++;
      end
    act_mem[100][32] = 1'b1;
    act_mem[255][32] = 1'b0;
    junk_at_start = wgt_junk_accepted;
    send_junk(3);
    while (wgt_junk != 0)
      @(posedge core_clk);
    ring_noise = 1'b1;
    start_case();
    wait_results(psum_total / 2);
    ring_noise = 1'b0;
    // a snapshot in mid-traffic holds its values until the next SNAPSHOT
    run_command(SNAPSHOT);
    tiles_mid_low = tiles_done_by(command_write_cycle - 2);
    tiles_mid_high = tiles_done_by(command_done_cycle + 2);
    register_read(REG_TILES, mid_tiles);
    if (mid_tiles < 32'(tiles_mid_low) || mid_tiles > 32'(tiles_mid_high))
      fail($sformatf("TILES %0d in mid-traffic, expected %0d to %0d", mid_tiles, tiles_mid_low, tiles_mid_high));
    expect_register(REG_ERRORS, 32'h7, "ERRORS after the faulty records");
    ring_noise = 1'b1;
    wait_case_done(20000);
    ring_noise = 1'b0;
    repeat (4) @(posedge cfg_clk);
    $display("case basic with faulty records: %0d results correct", psum_total);
    expect_register(REG_TILES, mid_tiles, "TILES held until the next SNAPSHOT");
    expect_register(REG_STATUS, 32'h2, "STATUS while a snapshot is held");

    // a COMMAND while BUSY is ignored, so this CLEAR does nothing
    ring_send({2'b10, 6'd0, REG_COMMAND, 32'(SNAPSHOT)}, tag);
    ring_send({2'b10, 6'd0, REG_COMMAND, 32'(CLEAR)}, tag);
    ring_wait(tag);
    value = 32'h1;
    while (value[0])
      register_read(REG_STATUS, value);
    if (value != 32'h2)
      fail($sformatf("STATUS %08x after SNAPSHOT", value));
    // the cycle in which the mid-traffic SNAPSHOT was applied lost its events
    read_snapshot(values);
    if (values[2] + 1 < 32'(tile_total) || values[2] > 32'(tile_total) || values[1] + 1 < 32'(256 * tile_total)
        || values[1] > 32'(256 * tile_total) || values[7] != 32'h7)
      fail($sformatf("snapshot after the case: TILES %0d ADVANCE %0d ERRORS %0x", values[2], values[1], values[7]));
    run_command(SNAPSHOT);
    expect_register(REG_TILES, values[2], "TILES after a CLEAR sent while BUSY");
    expect_register(REG_ADVANCE, values[1], "ADVANCE after a CLEAR sent while BUSY");
    expect_register(REG_ERRORS, 32'h7, "ERRORS after a CLEAR sent while BUSY");

    // SNAPSHOT and CLEAR together take the values from before the clear
    run_command(SNAPSHOT | CLEAR);
    expect_register(REG_TILES, values[2], "TILES from SNAPSHOT with CLEAR");
    expect_register(REG_ADVANCE, values[1], "ADVANCE from SNAPSHOT with CLEAR");
    expect_register(REG_ERRORS, 32'h7, "ERRORS from SNAPSHOT with CLEAR");
    run_command(SNAPSHOT);
    read_snapshot(values);
    if (values[0] != 0 || values[1] != 0 || values[2] != 0 || values[7] != 0)
      fail($sformatf("counters after CLEAR at idle: CYCLES %0d ADVANCE %0d TILES %0d ERRORS %0x", values[0], values[1], values[2], values[7]));
    if (tile_records < 2)
      fail("case basic has fewer than two tiles");
    if (wgt_junk_accepted - junk_at_start != 3)
      fail("junk beats not all taken");

    test_stall_counters();
    run_command(CLEAR);
    sweep_addresses(1'b0);
  endtask

  // Reset in every cycle of a command's crossing. The record_type error bit,
  // set after the reset, shows a CLEAR that is applied late; STATUS shows a
  // SNAPSHOT that is applied late, and two further commands must work.
  task automatic command_reset_sweep(input bit core, input bit cfg);
    int tag;
    int span;
    real capture;
    real fall;
    real first_core_edge;
    logic [31:0] value;
    logic [31:0] scratch;

    // the crossing's length, from the write's capture to BUSY low
    ring_send({2'b10, 6'd0, REG_COMMAND, 32'(SNAPSHOT)}, tag);
    ring_wait(tag);
    capture = ring_capture_time[tag];
    value = 32'h1;
    while (value[0]) begin
      register_read(REG_STATUS, value);
    end
    span = int'((cfg_edge_time - capture) / period_ns) + 2;
    $display("command crossing: BUSY low within %0d core cycles of the write", span);

    for (int command = SNAPSHOT; command <= CLEAR; command++)
      for (int offset = -2; offset <= span; offset++) begin
        scratch = random32(RNG_SEQ) | 32'h1;
        register_write(REG_SCRATCH, scratch);
        send_junk(1);
        while (wgt_junk != 0)
          @(posedge core_clk);
        @(posedge cfg_clk);
        #0.1;
        ring_send({2'b10, 6'd0, REG_COMMAND, 32'(command)}, tag);
        capture = cfg_edge_time + 2.0 * CFG_PERIOD;
        first_core_edge = core_start + period_ns * $ceil((capture - core_start) / period_ns);
        fall = reset_time(first_core_edge + real'(offset) * period_ns + 0.35 * period_ns);
        #(fall - $realtime);
        assert_resets(core, cfg);
        if (cfg && !core) begin
          // once the cfg reset has cleared the core end of the crossing
          repeat (5) @(posedge core_clk);
          #0.1;
          send_junk(1);
        end
        if (core) begin
          wait (core_reset_edges >= 3);
          #0.1;
          send_junk(1);
        end
        #(fall + RESET_LENGTH - $realtime);
        release_resets(core, cfg);
        if (core)
          wait (!core_recovering);
        if (cfg)
          wait (!cfg_recovering);
        repeat (3) @(posedge cfg_clk);
        #0.1;
        while (wgt_junk != 0)
          @(posedge core_clk);
        if (ring_capture_time[tag] < capture - 0.001 || ring_capture_time[tag] > capture + 0.001)
          fail("command frame not captured at the planned edge");
        for (int r = 0; r < 4; r++)
          expect_register(REG_STATUS, 32'h0, $sformatf("STATUS after a reset %0d core cycles into COMMAND %0d", offset, command));
        check_param_after_reset($sformatf("after a reset %0d core cycles into COMMAND %0d", offset, command));
        expect_register(REG_ERRORS, 32'h0, "snapshot with SNAPPED low after a reset");
        expect_register(REG_SCRATCH, cfg ? 32'h0 : scratch, "SCRATCH after a reset");
        run_command(SNAPSHOT | CLEAR);
        expect_register(REG_ERRORS, 32'h1, $sformatf("ERRORS after a reset %0d core cycles into COMMAND %0d", offset, command));
        expect_register(REG_TILES, 32'h0, "TILES at idle");
        run_command(SNAPSHOT);
        expect_register(REG_ERRORS, 32'h0, "ERRORS after SNAPSHOT with CLEAR");
        expect_register(REG_CYCLES, 32'h0, "CYCLES at idle");
      end
    $display("phase crossing_command: a reset at each core_clk cycle from 2 before to %0d after the write, for SNAPSHOT and for CLEAR", span);
  endtask

  // edge times are rounded to 1 ps, and the reset pins stay 60 ps clear of them
  function automatic int cfg_edges_between(input real from, input real to);
    return int'($floor((to - cfg_start + 0.03) / CFG_PERIOD)) - int'($floor((from - cfg_start + 0.03) / CFG_PERIOD));
  endfunction

  // Reads of STATUS and the snapshot registers in every cfg_clk cycle while
  // a reset falls and rises. The pins change clear of both clocks' edges, so
  // each synchronizer takes exactly two edges: the last frame that sees
  // SNAPPED is taken at the third cfg_clk edge after a core reset falls, and
  // a cfg reset drops the frames from that edge to the second after the
  // release.
  task automatic snapshot_read_sweep(input bit core, input bit cfg);
    int tags [28];
    logic [7:0] addresses [28];
    logic [31:0] expected;
    real start;
    int after_fall;
    int after_release;
    int held;
    int zeros;
    int dropped;
    bit drop;
    @(posedge cfg_clk);
    #0.1;
    start = cfg_edge_time;
    for (int f = 0; f < 28; f++) begin
      addresses[f] = f % 4 == 0 ? REG_STATUS : REG_CYCLES + 8'(random_below(RNG_SEQ, 3));
      ring_send({2'b00, 6'd0, addresses[f], random32(RNG_SEQ)}, tags[f]);
    end
    #(start + (6.0 + 0.1 * real'(random_below(RNG_SEQ, 30))) * CFG_PERIOD - $realtime);
    pulse_reset(core, cfg, "");
    ring_wait(tags[27]);
    held = 0;
    zeros = 0;
    dropped = 0;
    for (int f = 0; f < 28; f++) begin
      after_fall = cfg_edges_between(reset_fall_time, ring_capture_time[tags[f]]);
      after_release = cfg_edges_between(reset_release_time, ring_capture_time[tags[f]]);
      drop = cfg && after_fall >= 3 && after_release <= 2;
      expected = '0;
      if (after_fall <= (cfg ? 2 : 3))
        expected = addresses[f] == REG_STATUS ? 32'h2 : counter_values[addresses[f] - REG_CYCLES];
      // the ring checker has already held dropped and lost frames to the node's reset
      if (drop) begin
        dropped++;
      end else if (ring_response_data[tags[f]] !== expected) begin
        fail($sformatf("read of %02x taken at cfg_clk edge %0d after the fall, %0d after the release: got %08x, expected %08x",
                       addresses[f], after_fall, after_release, ring_response_data[tags[f]], expected));
      end else if (expected != 0) begin
        held++;
      end else begin
        zeros++;
      end
    end
    if (held < 3 || zeros < 3)
      fail("snapshot reads do not span the reset");
    $display("phase crossing_snapshot: %0d reads with the snapshot held, %0d dropped in reset, %0d reading 0 after SNAPPED cleared",
             held, dropped, zeros);
  endtask

  task automatic test_reset(input bit core, input bit cfg);
    string case_order [6];
    int resets;
    case_order[0] = "basic";
    case_order[1] = "short";
    case_order[2] = "reload";
    case_order[3] = "basic";
    case_order[4] = "fpspecial";
    case_order[5] = "reload";
    resets = core ? 5 : 3;
    pace_random = 1'b1;
    load_case(case_order[0]);
    // both ends of the crossing then hold a finished command, which a reset
    // of one end alone must not replay
    run_command(SNAPSHOT);
    start_case();

    // minimum-length resets in traffic, each followed by first transfers
    first_access_on = 1'b1;
    for (int r = 0; r < resets; r++) begin
      resets_in_phase = r;
      // the first tile after the last reset must finish to show that the first beats went in
      if (core && r > 0)
        wait_results(results_per_tile);
      wait_random_point(core ? 0 : r, core ? 1 : resets);
      register_write(REG_SCRATCH, random32(RNG_SEQ) | 32'h1);
      $display("phase traffic: %s reset %0d of %0d, %0.3f ns long, at result %0d of %0d of case %s",
               core && cfg ? "core and cfg" : core ? "core" : "cfg", r + 1, resets, RESET_LENGTH, result_index, psum_total, case_name);
      ring_noise = 1'b1;
      if (core)
        pulse_reset(core, cfg, case_order[r + 1]);
      else
        pulse_reset(core, cfg, "");
      ring_noise = 1'b0;
      check_first_frames(core);
      if (!core)
        events_lost++;
    end
    first_access_on = 1'b0;
    ring_noise = 1'b1;
    wait_case_done(40000);
    ring_noise = 1'b0;
    repeat (4) @(posedge cfg_clk);
    $display("case %s after %0d core and %0d cfg resets: %0d results correct", case_name, core_resets, cfg_resets, psum_total);
    check_counters(tile_total - events_lost, tile_total, 1'b0, 0, case_name);
    events_lost = 0;
    pace_random = 1'b0;
    wgt_gap_pct = 0;
    act_gap_pct = 0;
    scl_gap_pct = 0;
    psum_ready_pct = 100;

    snapshot_read_sweep(core, cfg);
    run_command(CLEAR);

    command_reset_sweep(core, cfg);

    // a fresh case after the sweep
    pulse_reset(1'b1, 1'b0, "");
    run_case("short");
    check_counters(tile_total, tile_total, 1'b0, 0, "short");
  endtask

  // cases built in the bench for the table flags
  localparam int SAFE_LOW = 8'h40;
  localparam int SAFE_HIGH = 8'h7F;
  localparam logic [31:0] SCALE_ONE = 32'h3F80_3F80;
  localparam int WINDOW_POINTS = 13;

  logic [31:0] draft [256];
  logic [31:0] model_table [256];
  int tile_first_beat [TILE_DEPTH];
  int tile_tensor [TILE_DEPTH];
  int tile_command [TILE_DEPTH];
  logic [31:0] tile_errors [TILE_DEPTH];
  int build_bank = 0;
  int short_table_first = -1;
  int flag_positions [3] = '{0, 129, 255};

  // Tiles start in 0x40 to 0x7F, and every entry there keeps the next state
  // inside that range, so a count above 8 elsewhere is never decoded.
  function automatic logic [15:0] safe_entry();
    int count;
    count = random_below(RNG_SEQ, 6);
    return {8'(SAFE_LOW + random_below(RNG_SEQ, SAFE_HIGH - SAFE_LOW + 2 - (1 << count))), 4'(count), 4'(random32(RNG_SEQ))};
  endfunction

  function automatic logic [15:0] spare_entry();
    return {8'(random32(RNG_SEQ)), 4'(random_below(RNG_SEQ, 9)), 4'(random32(RNG_SEQ))};
  endfunction

  function automatic void draft_clean();
    for (int word = 0; word < 256; word++)
      for (int tensor = 0; tensor < 2; tensor++)
        draft[word][16 * tensor +: 16] = word >= SAFE_LOW && word <= SAFE_HIGH ? safe_entry() : spare_entry();
  endfunction

  function automatic void draft_count(input int word, input int tensor, input int count);
    draft[word][16 * tensor + 4 +: 4] = 4'(count);
  endfunction

  function automatic bit model_flag(input int tensor);
    for (int word = 0; word < 256; word++)
      if (model_table[word][16 * tensor + 4 +: 4] > 4'd8)
        return 1'b1;
    return 1'b0;
  endfunction

  // exact for magnitudes below 2^24
  function automatic logic [31:0] float_of(input int value);
    logic [31:0] magnitude;
    int top;
    if (value == 0)
      return 32'h0;
    magnitude = value < 0 ? 32'(-value) : 32'(value);
    top = 0;
    for (int b = 0; b < 32; b++)
      if (magnitude[b])
        top = b;
    if (top > 23)
      fail($sformatf("sum %0d is not exact in FP32", value));
    return {value < 0, 8'(127 + top), 23'(magnitude << (23 - top))};
  endfunction

  // One bank load that every tile of the case reads, and scales of 1.0, so
  // each result is its exact integer sum.
  function automatic void build_start(input string name);
    case_name = name;
    lanes = param_lanes;
    results_per_tile = 4 * lanes;
    wgt_total = 0;
    scl_total = 0;
    psum_total = 0;
    tile_total = 0;
    tile_beat_total = 0;
    table_total = 0;
    load_total = 1;
    act_total = 256;
    build_bank = bank_loads % 2;
    for (int column = 0; column < 256; column++)
      act_mem[column] = {column == 255, random32(RNG_SEQ)};
  endfunction

  function automatic void append_beat(input logic [127:0] data, input bit last);
    if (wgt_total >= WGT_DEPTH) begin
      fail($sformatf("case %s does not fit the weight array", case_name));
      return;
    end
    wgt_mem[wgt_total] = {last, data};
    wgt_total++;
  endfunction

  // A table record of the draft, `beats` table beats long with wgt_tlast on
  // the last. The beats that follow a short one fill it up to 64.
  function automatic void add_table(input int beats);
    append_beat(128'd1, 1'b0);
    for (int beat = 0; beat < beats; beat++)
      append_beat({draft[4 * beat + 3], draft[4 * beat + 2], draft[4 * beat + 1], draft[4 * beat]}, beat == beats - 1);
    table_total++;
    if (beats == 64)
      model_table = draft;
    else
      short_table_first = wgt_total - beats - 1;
  endfunction

  function automatic void close_short_table();
    if (wgt_total != short_table_first + 65)
      fail($sformatf("case %s: short table record followed by %0d beats, not 64", case_name, wgt_total - short_table_first - 1));
    for (int word = 0; word < 256; word++)
      model_table[word] = wgt_mem[short_table_first + 1 + word / 4][32 * (word % 4) +: 32];
  endfunction

  // A tile record decoded from the tables as the engine holds them, its N
  // from the refill rule, and its results. A command after the tile has
  // drained then reads ERRORS; a plain CLEAR is followed by a SNAPSHOT.
  function automatic int add_tile(input int tensor, input int command, input logic [31:0] errors);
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
    for (int lane = 0; lane < lanes; lane++)
      for (int side = 0; side < 2; side++) begin
        starts[lane][side] = 8'(SAFE_LOW + random_below(RNG_SEQ, SAFE_HIGH - SAFE_LOW + 1));
        states[lane][side] = starts[lane][side];
      end
    for (int lane = 0; lane < lanes; lane++) begin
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
            fail($sformatf("case %s: tile %0d decodes an entry with a count of %0d and %0d bits held", case_name, tile_total, count, available));
            return first;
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
    tile_unchecked[tile_total] = model_flag(tensor);
    tile_command[tile_total] = command;
    tile_errors[tile_total] = errors;
    tile_beat_total += wgt_total - first;
    tile_total++;
    return tile_total - 1;
  endfunction

  // A tile record that a short table record takes as table beats. Only lane
  // flagged_lane has a state A of 0x90 or more, which lands in a count field
  // (tensor 0 for an even lane, tensor 1 for an odd one), and no refill
  // word's bits 7:4 exceed 8.
  function automatic void add_swallowed_tile(input int flagged_lane);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = 4'd2;
    beat[4] = random32(RNG_SEQ) % 2 == 1;
    beat[19:8] = 12'd16;
    append_beat(beat, 1'b0);
    for (int lane = 0; lane < 8; lane++) begin
      beat[16 * lane +: 8] = lane == flagged_lane ? 8'(8'h90 + random_below(RNG_SEQ, 8'h70)) : 8'(random_below(RNG_SEQ, 8'h90));
      beat[16 * lane + 8 +: 8] = 8'(random32(RNG_SEQ));
    end
    append_beat(beat, 1'b0);
    for (int refill = 0; refill < 2; refill++) begin
      beat = {random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ)};
      for (int slot = 0; slot < 8; slot++)
        beat[16 * slot + 4 +: 4] = 4'(random_below(RNG_SEQ, 9));
      append_beat(beat, refill == 1);
    end
  endfunction

  // the last tile releases the bank, so the next case can load the other one
  function automatic void build_finish();
    if (tile_total > 0)
      wgt_mem[tile_first_beat[tile_total - 1]][6] = 1'b1;
    parse_case();
    if (count_records(2) != tile_total || count_records(1) != table_total)
      fail($sformatf("case %s: %0d tile and %0d table records parsed, %0d and %0d built", case_name,
                     count_records(2), count_records(1), tile_total, table_total));
  endfunction

  task automatic wait_weights(input int beat);
    int waited;
    waited = 0;
    while (wgt_index < beat) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000)
        fail($sformatf("case %s: weight stream stopped at beat %0d of %0d", case_name, wgt_index, beat));
    end
    #0.1;
  endtask

  // the weight stream waits at the tile after the next one to be checked
  function automatic int next_hold(input int from);
    for (int t = from; t < tile_total; t++)
      if (tile_command[t] != 0)
        return t + 1 < tile_total ? tile_first_beat[t + 1] : -1;
    return -1;
  endfunction

  task automatic run_built_case(input string phase);
    int unchecked;
    wgt_step_limit = next_hold(0);
    start_case();
    for (int t = 0; t < tile_total; t++)
      if (tile_command[t] != 0) begin
        wait_results(results_per_tile * (t + 1));
        #0.1;
        if (tile_command[t] == CLEAR)
          run_command(CLEAR);
        run_command(tile_command[t] == CLEAR ? SNAPSHOT : tile_command[t]);
        expect_register(REG_ERRORS, tile_errors[t], $sformatf("phase %s, after tile %0d (tensor %0d) and COMMAND %0d",
                                                              phase, t, tile_tensor[t], tile_command[t]));
        wgt_step_limit = next_hold(t + 1);
      end
    wait_case_done(20000);
    unchecked = 0;
    for (int t = 0; t < tile_total; t++)
      if (tile_unchecked[t])
        unchecked++;
    $display("case %s: %0d tiles after %0d table records, results of %0d tiles correct and %0d tiles with a flagged tensor drained",
             case_name, tile_total, table_total, tile_total - unchecked, unchecked);
  endtask

  // Phases list their records as steps, which one loop builds. The builder
  // and the phase runners are each called from one place, because the
  // simulator expands every call in line.
  localparam int STEP_CLEAN = 0;
  localparam int STEP_EIGHT = 1;
  localparam int STEP_COUNT = 2;
  localparam int STEP_TABLE = 3;
  localparam int STEP_SWALLOW = 4;
  localparam int STEP_CLOSE = 5;
  localparam int STEP_TILE = 6;
  localparam int STEP_SHORT_TILE = 7;

  localparam int PHASE_COMMAND_WINDOW = 6;
  localparam int PHASE_TABLE_FLAG = 7;
  localparam int PHASE_TABLE_FLAG_KEPT = 8;

  typedef struct packed {
    int kind;
    int first;
    int second;
    logic [31:0] third;
  } build_step;

  build_step plan [$];
  int flag_tensor = 0;
  int first_flag_phase = 0;
  int last_flag_phase = -1;

  function automatic void plan_step(input int kind, input int first, input int second, input logic [31:0] third);
    plan.push_back('{kind, first, second, third});
  endfunction

  function automatic void plan_bad_table(input int tensor);
    plan_step(STEP_CLEAN, 0, 0, 0);
    plan_step(STEP_COUNT, flag_positions[random_below(RNG_SEQ, 3)], tensor, 9 + random_below(RNG_SEQ, 7));
    plan_step(STEP_TABLE, 64, 0, 0);
  endfunction

  function automatic string phase_name(input int phase);
    case (phase)
      0: return "count_positions";
      1: return "count_eight";
      2: return "tensor_isolation";
      3: return "clean_record";
      4: return "clear_repeat";
      5: return "short_record";
      6: return "command_window";
      7: return "table_flag";
      default: return "table_flag_kept";
    endcase
  endfunction

  function automatic void plan_phase(input int phase);
    case (phase)
      // counts 9 to 15 in the first, a middle and the last word of each tensor
      0:
        for (int tensor = 0; tensor < 2; tensor++)
          for (int count = 9; count <= 15; count++)
            for (int p = 0; p < 3; p++) begin
              plan_step(STEP_CLEAN, 0, 0, 0);
              plan_step(STEP_COUNT, flag_positions[p], tensor, count);
              plan_step(STEP_TABLE, 64, 0, 0);
              plan_step(STEP_TILE, tensor, SNAPSHOT | CLEAR, 32'h8);
            end
      // every count at 8, then 8 in the three words
      1: begin
        plan_step(STEP_EIGHT, 0, 0, 0);
        plan_step(STEP_TABLE, 64, 0, 0);
        plan_step(STEP_TILE, 0, 0, 0);
        plan_step(STEP_TILE, 1, SNAPSHOT, 32'h0);
        plan_step(STEP_TILE, 1, 0, 0);
        plan_step(STEP_TILE, 0, SNAPSHOT, 32'h0);
        plan_step(STEP_CLEAN, 0, 0, 0);
        for (int p = 0; p < 3; p++)
          for (int tensor = 0; tensor < 2; tensor++)
            plan_step(STEP_COUNT, flag_positions[p], tensor, 8);
        plan_step(STEP_TABLE, 64, 0, 0);
        plan_step(STEP_TILE, 1, 0, 0);
        plan_step(STEP_TILE, 0, SNAPSHOT, 32'h0);
      end
      // a bad table of one tensor, tiles of the other
      2: begin
        for (int tensor = 0; tensor < 2; tensor++) begin
          plan_step(STEP_CLEAN, 0, 0, 0);
          for (int p = 0; p < 3; p++)
            plan_step(STEP_COUNT, flag_positions[p], tensor, 9 + random_below(RNG_SEQ, 7));
          plan_step(STEP_TABLE, 64, 0, 0);
          plan_step(STEP_TILE, 1 - tensor, 0, 0);
          plan_step(STEP_TILE, 1 - tensor, SNAPSHOT, 32'h0);
          plan_step(STEP_TILE, tensor, SNAPSHOT | CLEAR, 32'h8);
          plan_step(STEP_TILE, 1 - tensor, SNAPSHOT, 32'h0);
        end
        plan_step(STEP_CLEAN, 0, 0, 0);
        plan_step(STEP_COUNT, flag_positions[random_below(RNG_SEQ, 3)], 0, 9 + random_below(RNG_SEQ, 7));
        plan_step(STEP_COUNT, flag_positions[random_below(RNG_SEQ, 3)], 1, 9 + random_below(RNG_SEQ, 7));
        plan_step(STEP_TABLE, 64, 0, 0);
        plan_step(STEP_TILE, 0, SNAPSHOT | CLEAR, 32'h8);
        plan_step(STEP_TILE, 1, SNAPSHOT | CLEAR, 32'h8);
      end
      // a clean table record after a bad one
      3:
        for (int tensor = 0; tensor < 2; tensor++) begin
          plan_bad_table(tensor);
          plan_step(STEP_TILE, tensor, SNAPSHOT | CLEAR, 32'h8);
          plan_step(STEP_CLEAN, 0, 0, 0);
          plan_step(STEP_TABLE, 64, 0, 0);
          plan_step(STEP_TILE, tensor, SNAPSHOT, 32'h0);
          plan_step(STEP_TILE, 1 - tensor, SNAPSHOT, 32'h0);
        end
      // each CLEAR, then the next tile; a CLEAR with no tile after it stays clear
      4:
        for (int tensor = 0; tensor < 2; tensor++) begin
          plan_bad_table(tensor);
          plan_step(STEP_TILE, tensor, SNAPSHOT | CLEAR, 32'h8);
          plan_step(STEP_TILE, tensor, SNAPSHOT | CLEAR, 32'h8);
          plan_step(STEP_TILE, tensor, CLEAR, 32'h0);
          plan_step(STEP_TILE, tensor, SNAPSHOT, 32'h8);
          plan_step(STEP_TILE, 1 - tensor, SNAPSHOT | CLEAR, 32'h8);
        end
      // Table records cut short after 60, 56 and 52 beats take one to three
      // tile records as table beats. A state A of 0x90 or more among them
      // flags a tensor, and wgt_last is set each time.
      5: begin
        plan_step(STEP_CLEAN, 0, 0, 0);
        plan_step(STEP_TABLE, 60, 0, 0);
        plan_step(STEP_SWALLOW, 2 * random_below(RNG_SEQ, 4), 0, 0);
        plan_step(STEP_CLOSE, 1, 0, 0);
        plan_step(STEP_TILE, 0, SNAPSHOT | CLEAR, 32'hA);
        plan_step(STEP_TILE, 1, SNAPSHOT | CLEAR, 32'h0);
        plan_step(STEP_CLEAN, 0, 0, 0);
        plan_step(STEP_TABLE, 56, 0, 0);
        plan_step(STEP_SWALLOW, -1, 0, 0);
        plan_step(STEP_SWALLOW, -1, 0, 0);
        plan_step(STEP_CLOSE, 0, 0, 0);
        plan_step(STEP_TILE, 0, SNAPSHOT | CLEAR, 32'h2);
        plan_step(STEP_TILE, 1, SNAPSHOT | CLEAR, 32'h0);
        plan_step(STEP_CLEAN, 0, 0, 0);
        plan_step(STEP_TABLE, 52, 0, 0);
        plan_step(STEP_SWALLOW, -1, 0, 0);
        plan_step(STEP_SWALLOW, -1, 0, 0);
        plan_step(STEP_SWALLOW, 2 * random_below(RNG_SEQ, 4) + 1, 0, 0);
        plan_step(STEP_CLOSE, 2, 0, 0);
        plan_step(STEP_TILE, 0, SNAPSHOT | CLEAR, 32'h2);
        plan_step(STEP_TILE, 1, SNAPSHOT | CLEAR, 32'h8);
        plan_step(STEP_CLEAN, 0, 0, 0);
        plan_step(STEP_TABLE, 64, 0, 0);
        plan_step(STEP_TILE, 0, 0, 0);
        plan_step(STEP_TILE, 1, SNAPSHOT, 32'h0);
      end
      // a reference tile, then one per point of the sweep
      6: begin
        flag_tensor = random_below(RNG_SEQ, 2);
        plan_bad_table(flag_tensor);
        for (int t = 0; t < 3 + 2 * WINDOW_POINTS; t++)
          plan_step(STEP_TILE, flag_tensor, 0, 0);
      end
      7: begin
        flag_tensor = random_below(RNG_SEQ, 2);
        plan_bad_table(flag_tensor);
        plan_step(STEP_TILE, flag_tensor, 0, 0);
        plan_step(STEP_TILE, flag_tensor, 0, 0);
      end
      // no table record: the tables and flags are those kept through the reset
      default: begin
        plan_step(STEP_TILE, flag_tensor, SNAPSHOT | CLEAR, 32'h8);
        plan_step(STEP_TILE, 1 - flag_tensor, SNAPSHOT, 32'h0);
      end
    endcase
  endfunction

  function automatic void build_planned(input string name);
    build_step step;
    build_start(name);
    while (plan.size() > 0) begin
      step = plan.pop_front();
      case (step.kind)
        STEP_CLEAN: draft_clean();
        STEP_EIGHT:
          for (int word = 0; word < 256; word++)
            for (int tensor = 0; tensor < 2; tensor++)
              draft[word][16 * tensor +: 16] = {8'(random32(RNG_SEQ)), 4'd8, 4'(random32(RNG_SEQ))};
        STEP_COUNT: draft_count(step.first, step.second, int'(step.third));
        STEP_TABLE: add_table(step.first);
        STEP_SWALLOW: add_swallowed_tile(step.first);
        STEP_SHORT_TILE: add_short_tile(step.first, step.second);
        STEP_CLOSE: begin
          close_short_table();
          if (model_flag(0) != step.first[0] || model_flag(1) != step.first[1])
            fail($sformatf("case %s: short table record flags %0d%0d, planned %0d%0d", name, model_flag(1), model_flag(0),
                           step.first[1], step.first[0]));
        end
        default: void'(add_tile(step.first, step.second, step.third));
      endcase
    end
    build_finish();
  endfunction

  `include "phases_records.svh"

  // The capture edge keeps one phase to core_clk at every point, so the
  // command crosses in the same number of core cycles each time. The first
  // point picks a phase at least 60 ps from every core_clk edge for ten
  // cfg_clk cycles, and later points stay within 40 ps of it.
  real window_phase = -1.0;

  function automatic bit capture_phase_fits(input real capture);
    real phase;
    phase = clock_phase(capture, core_start, period_ns);
    if (window_phase >= 0.0)
      return phase > window_phase - 0.04 && phase < window_phase + 0.04;
    for (int k = 0; k < 10; k++) begin
      phase = clock_phase(capture + real'(k) * CFG_PERIOD, core_start, period_ns);
      if (phase < 0.06 || phase > period_ns - 0.06)
        return 1'b0;
    end
    window_phase = clock_phase(capture, core_start, period_ns);
    return 1'b1;
  endfunction

  // Step in which the command was applied, from ADVANCE, which counts steps
  // 1 to 256: -1 when it was applied at or before step 0, -2 when the counts
  // fit neither. A command applied in a step loses that step's count.
  function automatic int applied_after_step(input int command, input logic [31:0] advance, input logic [31:0] second_advance);
    if (command == SNAPSHOT) begin
      if (second_advance == 256)
        return advance == 0 ? -1 : -2;
      return second_advance == 255 && advance < 256 ? int'(advance) + 1 : -2;
    end
    if (advance == 256)
      return -1;
    return advance < 256 ? 256 - int'(advance) : -2;
  endfunction

  // Cycles from step 0 to the cycle in which the command was applied, -1
  // when it was applied before step 0, -2 when the counts fit neither. A
  // command applied while the tile is busy loses that cycle's count.
  function automatic int applied_after_start(input int command, input logic [31:0] cycles, input logic [31:0] second_cycles,
                                             input logic [31:0] busy);
    if (command == SNAPSHOT) begin
      if (second_cycles == busy)
        return cycles == 0 ? -1 : -2;
      return second_cycles == busy - 1 ? int'(cycles) : -2;
    end
    if (cycles == busy)
      return -1;
    return cycles < busy ? int'(busy - 1 - cycles) : -2;
  endfunction

  function automatic string window_pattern(input logic [31:0] values [WINDOW_POINTS]);
    string text;
    text = "";
    for (int i = 0; i < WINDOW_POINTS; i++)
      text = {text, $sformatf("%0x", values[i])};
    return text;
  endfunction

  int unstalled_snapshots = 0;

  // no stalled cycle since the last CLEAR
  function automatic void check_no_stall(input logic [31:0] values [8], input string what);
    if (values[3] != 0 || values[4] != 0 || values[5] != 0 || values[6] != 0)
      fail($sformatf("command_window: %s: stalls window %0d bank %0d scale %0d output %0d, so step 0 can be held back",
                     what, values[3], values[4], values[5], values[6]));
    unstalled_snapshots++;
  endfunction

  // SNAPSHOT and CLEAR applied in each cycle around a flagged tile's start.
  // The ports show step 0 (through ADVANCE, and CYCLES must agree) but not
  // the tile start, so the sweep checks that each command gives one outcome
  // before the tile start and the other from it on, and that both commands
  // put the tile start exactly one cycle before step 0. That distance, and
  // step 1 right after step 0, hold only while the stall is low, so every
  // snapshot that covers a tile must show no stalled cycle.
  // Each point lets the tile onto the weight stream `offset` core cycles
  // after the first core_clk edge at or after the command frame's capture.
  task automatic command_window_sweep();
    int tile;
    int command;
    int sweep;
    int point;
    int offset;
    int calibrated [2];
    int offsets [2][WINDOW_POINTS];
    logic [31:0] outcome [2][WINDOW_POINTS];
    int start_before_step [2];
    int changes;
    int change_at;
    int after_step;
    int after_start;
    real capture;
    longint capture_cycle;
    longint offer_cycle;
    logic [31:0] busy;
    logic [31:0] errors;
    logic [31:0] cycles;
    logic [31:0] advance;
    logic [31:0] second_errors;
    logic [31:0] second_cycles;
    logic [31:0] second_advance;
    logic [31:0] values [8];
    wgt_gap_pct = 0;
    act_gap_pct = 0;
    scl_gap_pct = 0;
    psum_ready_pct = 100;
    wgt_step_limit = tile_first_beat[0];
    start_case();
    wait_weights(tile_first_beat[0]);
    while (act_index < 256)
      @(posedge core_clk);

    // busy cycles of one tile from idle
    run_command(CLEAR);
    wgt_step_limit = tile_first_beat[1];
    wait_results(results_per_tile);
    #0.1;
    run_command(SNAPSHOT);
    read_snapshot(values);
    busy = values[0];
    errors = values[7];
    if (errors != 32'h8)
      fail($sformatf("command_window: ERRORS %0x after a flagged tile", errors));
    check_no_stall(values, "the first tile");

    // point -1 of each sweep lands the command well after step 0
    tile = 1;
    for (int step = 0; step < 2 * (WINDOW_POINTS + 1); step++) begin
      sweep = step / (WINDOW_POINTS + 1);
      point = step % (WINDOW_POINTS + 1) - 1;
      command = sweep == 0 ? SNAPSHOT : CLEAR;
      offset = point < 0 ? -40 : calibrated[sweep] - 2 + point;

      run_command(CLEAR);
      @(posedge cfg_clk);
      #0.1;
      capture = cfg_edge_time + 2.0 * CFG_PERIOD;
      forever begin
        capture_cycle = longint'($floor((capture - core_start) / period_ns)) + 2;
        if (capture_cycle + offset > core_cycle + 3 && capture_phase_fits(capture))
          break;
        capture += CFG_PERIOD;
      end
      offer_cycle = capture_cycle + offset;
      fork
        begin
          #(capture - 2.0 * CFG_PERIOD + 0.1 - $realtime);
          send_command(command);
        end
        begin
          while (core_cycle < offer_cycle - 1)
            @(posedge core_clk);
          #0.1;
          wgt_step_limit = tile + 1 < tile_total ? tile_first_beat[tile + 1] : -1;
        end
      join
      finish_command(command);
      if (ring_capture_time[write_tag] < capture - 0.001 || ring_capture_time[write_tag] > capture + 0.001)
        fail("command frame not captured at the planned edge");
      wait_results(results_per_tile * (tile + 1));
      #0.1;
      tile++;

      // a SNAPSHOT is read and repeated, a CLEAR is followed by one
      if (command == CLEAR)
        run_command(SNAPSHOT);
      read_snapshot(values);
      errors = values[7];
      cycles = values[0];
      advance = values[1];
      second_errors = 32'h8;
      second_cycles = '0;
      second_advance = '0;
      if (command == SNAPSHOT) begin
        run_command(SNAPSHOT);
        read_snapshot(values);
        second_errors = values[7];
        second_cycles = values[0];
        second_advance = values[1];
      end
      check_no_stall(values, $sformatf("COMMAND %0d at offset %0d", command, offset));

      // step 0 from ADVANCE, and the busy count must start in the same cycle
      after_step = applied_after_step(command, advance, second_advance);
      after_start = applied_after_start(command, cycles, second_cycles, busy);
      if (after_step == -2 || (point < 0 && after_step < 1))
        fail($sformatf("command_window: COMMAND %0d at offset %0d: ADVANCE %0d and %0d do not fit a tile of 256 steps applied after step 0",
                       command, offset, advance, second_advance));
      if (after_step >= 1 ? after_start != after_step : after_start > 0)
        fail($sformatf("command_window: COMMAND %0d at offset %0d: CYCLES %0d and %0d put it %0d cycles after step 0, ADVANCE %0d and %0d in step %0d",
                       command, offset, cycles, second_cycles, after_start, advance, second_advance, after_step));
      if (point < 0) begin
        calibrated[sweep] = after_step + offset;
        continue;
      end
      offsets[sweep][point] = offset;
      outcome[sweep][point] = errors;
      if (after_step >= 1 && after_step + offset != calibrated[sweep])
        fail($sformatf("command_window: COMMAND %0d applied in step %0d at offset %0d, expected %0d",
                       command, after_step, offset, calibrated[sweep] - offset));
      if ((errors != 32'h0 && errors != 32'h8) || second_errors != 32'h8)
        fail($sformatf("command_window: COMMAND %0d at offset %0d gives ERRORS %0x, then %0x", command, offset, errors, second_errors));
      if (point < WINDOW_POINTS - 1)
        continue;

      // SNAPSHOT holds bit 3 until it is applied in the tile start's cycle,
      // CLEAR leaves it set until it is applied in that cycle
      changes = 0;
      change_at = -1;
      for (int i = 1; i < WINDOW_POINTS; i++)
        if (outcome[sweep][i] != outcome[sweep][i - 1]) begin
          changes++;
          change_at = i;
        end
      $display("command_window: COMMAND %0d at offsets %0d to %0d gives ERRORS %s, step 0 at offset %0d",
               command, offsets[sweep][0], offset, window_pattern(outcome[sweep]), calibrated[sweep]);
      if (changes != 1 || outcome[sweep][0] != (command == SNAPSHOT ? 32'h8 : 32'h0))
        fail($sformatf("command_window: COMMAND %0d gives ERRORS %s", command, window_pattern(outcome[sweep])));
      start_before_step[sweep] = offsets[sweep][command == SNAPSHOT ? change_at : change_at - 1] - calibrated[sweep];
    end
    if (start_before_step[0] != 1 || start_before_step[1] != 1)
      fail($sformatf("command_window: SNAPSHOT puts the tile start %0d cycles before step 0 and CLEAR %0d, expected 1",
                     start_before_step[0], start_before_step[1]));
    wgt_step_limit = -1;
    wait_case_done(20000);
    $display("command_window: %0d cycle from the tile start to step 0, no stalled cycle in %0d snapshots",
             start_before_step[0], unstalled_snapshots);
  endtask

  // The reset falls about when the second flagged tile starts.
  task automatic table_flag_reset(input bit core, input bit cfg);
    logic [31:0] errors;
    wgt_step_limit = tile_first_beat[1];
    start_case();
    wait_results(results_per_tile);
    #0.1;
    run_command(SNAPSHOT);
    expect_register(REG_ERRORS, 32'h8, "table_flag: ERRORS after a flagged tile");

    wgt_step_limit = -1;
    wait_weights(tile_first_beat[1] + 2);
    repeat (random_below(RNG_SEQ, 6))
      @(posedge core_clk);
    pulse_reset(core, cfg, "");
    if (!core)
      wait_case_done(20000);
    // the cfg end of the command crossing leaves a core reset at the third cfg_clk edge
    repeat (3)
      @(posedge cfg_clk);
    #0.1;
    run_command(SNAPSHOT);
    register_read(REG_ERRORS, errors);
    if (errors != (core ? 32'h0 : 32'h8))
      fail($sformatf("table_flag: ERRORS %0x after the reset", errors));
    if (!core)
      run_command(CLEAR);
    $display("table_flag: tensor %0d flagged, ERRORS %0x after the %s reset", flag_tensor, errors,
             core && cfg ? "core and cfg" : core ? "core" : "cfg");
  endtask

  function automatic string phase_summary(input int phase);
    case (phase)
      0: return "counts 9 to 15 in words 0, 129 and 255 of each tensor, each seen at the next tile";
      1: return "a table with every count at 8 and one with 8 in words 0, 129 and 255 leave ERRORS 0";
      2: return "a bad table of one tensor leaves the other tensor's tiles unflagged, both ways";
      3: return "a clean table record after a bad one leaves ERRORS 0 after a CLEAR";
      4: return "after each CLEAR the next tile with the bad tensor sets ERRORS bit 3 again";
      5: return "a state A of 0x90 or more in tile records taken as table beats sets table_count with wgt_last";
      6: return "SNAPSHOT in the tile start's cycle, one before step 0, holds ERRORS 0, CLEAR in that cycle leaves 0";
      7: return "ERRORS bit 3 set before the reset";
      default: return "the tile after the reset sets ERRORS bit 3 again with the kept tables";
    endcase
  endfunction

  task automatic run_flag_phase(input int phase, input bit core, input bit cfg);
    plan_phase(phase);
    build_planned(phase_name(phase));
    case (phase)
      PHASE_COMMAND_WINDOW: command_window_sweep();
      PHASE_TABLE_FLAG: table_flag_reset(core, cfg);
      default: run_built_case(phase_name(phase));
    endcase
    $display("phase %s: %s", phase_name(phase), phase_summary(phase));
  endtask

  `include "phases_config.svh"

  `include "phases_window.svh"

  `include "phases_extra.svh"

  `include "phases_more.svh"

  `include "phases_faults.svh"

  // watchdog, about twice the longest run
  real time_limit = 100000.0;

  initial begin : watchdog
    #1;
    #(time_limit);
    fail($sformatf("watchdog: test %s did not finish within %0.0f ns", test_name, time_limit));
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    core_high = $floor(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    cfg_start = 1.3 + 0.0731 * real'(seed % 41);
    for (int s = 0; s < 8; s++)
      random_state[s] = 32'h9E37_79B9 * 32'(seed + 1) ^ 32'(s * 7919 + 1);
    foreach (ring_response_state[i])
      ring_response_state[i] = 0;
    for (int s = 0; s < 3; s++) begin
      ready_fall_edge[s] = 0;
      ready_rise_edge[s] = 0;
    end
    $display("test %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.1f ns", test_name, seed, period_ns, CFG_PERIOD);

    fork
      core_clock();
      cfg_clock();
    join_none

    // power-on reset
    #(reset_time(30.0) - $realtime);
    release_resets(1'b1, 1'b1);
    wait (!core_recovering && !cfg_recovering);
    edge_checks_on = 1'b1;
    psum_live = 1'b1;
    repeat (2) @(posedge cfg_clk);
    #0.1;
    check_identity();

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "hold": test_hold();
      "layer": test_layer();
      "pause": begin
        test_pause();
        test_window();
      end
      "fpspecial": test_fpspecial();
      "ring": test_ring();
      "reset_core": test_reset(1'b1, 1'b0);
      "reset_cfg": test_reset(1'b0, 1'b1);
      "reset_both": test_reset(1'b1, 1'b1);
      "table_count": ;
      "overlong": overlong_record();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run_record_phases();
    extra_phases();

    // table flag phases: all of them after the register ring's run, the
    // last two after each reset run
    if (test_name == "ring" || test_name == "table_count")
      last_flag_phase = PHASE_COMMAND_WINDOW;
    if (test_name == "reset_core" || test_name == "reset_cfg" || test_name == "reset_both") begin
      first_flag_phase = PHASE_TABLE_FLAG;
      last_flag_phase = PHASE_TABLE_FLAG_KEPT;
    end
    for (int phase = first_flag_phase; phase <= last_flag_phase; phase++)
      run_flag_phase(phase, test_name != "reset_cfg", test_name != "reset_core");
    config_phases();
    more_phases();

    repeat (4) @(posedge cfg_clk);
    if (ring_queue.size() != 0)
      fail("register ring frames left unsent");
    if (segment_checks < 100)
      fail("ring segment hardly checked");
    $display("ring segment: %0d cycles checked, %0d of them in core reset", segment_checks, segment_checks_in_reset);
    $display("register ring: %0d frames checked, %0d dropped in reset", ring_frames, ring_dropped);
    $display("register ring: cfg_out_data compared in %0d cfg_clk cycles, %0d with cfg_in_valid low and %0d with the node in reset",
             ring_cycles_checked, ring_idle_checked, ring_reset_checked);
    $display("PARAM: %0d reads answered, %0d dropped in reset, %0d read-shaped frames with cfg_in_valid low, %0d frames passed, %0d writes, %0d reads after a reset",
             param_reads_checked, param_reads_dropped, param_idle_frames, param_passing_frames, param_writes, param_reads_after_reset);
    if (ring_cycles_checked != ring_last_checked - ring_first_checked + 1)
      fail($sformatf("cfg_out_data compared in %0d of cfg_clk cycles %0d to %0d", ring_cycles_checked, ring_first_checked, ring_last_checked));
    if (ring_idle_checked == 0 || param_reads_checked == 0 || param_idle_frames == 0 || param_passing_frames == 0 || param_writes == 0)
      fail("register ring: idle cycles or PARAM frames of some kind never seen");
    if (cfg_resets > 0 && (ring_reset_checked == 0 || param_reads_dropped == 0))
      fail("register ring: no PARAM read seen while the node was in reset");
    if (core_resets + cfg_resets > 0 && param_reads_after_reset == 0)
      fail("PARAM never read after a reset");
    // fail() ends the run only at the end of this time step
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

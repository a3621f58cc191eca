module stream_window #(
  parameter LANES = 8
) (
  input clk,
  input rst_n,
  input test_en,
  input [127:0] wgt_tdata,
  input wgt_tvalid,
  input wgt_tlast,
  output wgt_tready,
  input [LANES-1:0] requests,
  input grant_next,
  input load_next,
  input tables_free,
  output [16*LANES-1:0] refill_words,
  output pending_valid,
  output pending_tensor,
  output pending_bank,
  output pending_release,
  output [16*LANES-1:0] pending_states,
  output table_write,
  output [7:0] table_address,
  output [31:0] table_data,
  output window_short,
  output record_type_error,
  output wgt_last_error
);

  localparam [2:0] PARSE_HEADER = 3'd0;
  localparam [2:0] PARSE_STATE = 3'd1;
  localparam [2:0] PARSE_REFILL = 3'd2;
  localparam [2:0] PARSE_TABLE = 3'd3;
  localparam [2:0] PARSE_DROP = 3'd4;
  localparam [3:0] LANE_COUNT = LANES;

  // ingress, two beats so that a registered ready keeps the full rate
  wire [128:0] ingress_q [0:1];
  reg ingress_read_q;
  reg ingress_write_q;
  reg [1:0] ingress_count_q;
  reg ready_q;

  assign wgt_tready = ready_q & rst_n;

  wire accept = wgt_tvalid & wgt_tready;
  wire [128:0] beat = ingress_q[ingress_read_q];
  wire beat_valid = ingress_count_q != 2'd0;
  wire beat_last = beat[128];
  wire [3:0] beat_type = beat[3:0];
  wire [11:0] beat_words = beat[19:8];

  // parser
  reg [2:0] parse_q;
  reg [9:0] beats_left_q;
  reg [5:0] table_beat_q;
  reg [1:0] table_word_q;
  reg pending_valid_q;
  reg pending_tensor_q;
  reg pending_bank_q;
  reg pending_release_q;
  reg [11:0] pending_words_q;
  reg [16*LANES-1:0] pending_states_q;
  reg [5:0] level_q;

  wire slot_free = level_q <= 6'd24;
  wire table_ready = tables_free & ~pending_valid_q;

  reg consume;
  reg push;
  reg take_header;
  reg take_state;
  reg table_step;
  reg type_error;
  reg last_error;
  reg [2:0] parse_next;

  always @(*) begin
    consume = 1'b0;
    push = 1'b0;
    take_header = 1'b0;
    take_state = 1'b0;
    table_step = 1'b0;
    type_error = 1'b0;
    last_error = 1'b0;
    parse_next = parse_q;
    case (parse_q)
      PARSE_HEADER: begin
        if (beat_valid) begin
          if (beat_type == 4'd1) begin
            consume = 1'b1;
            last_error = beat_last;
            parse_next = PARSE_TABLE;
          end else if (beat_type == 4'd2) begin
            if (!pending_valid_q) begin
              consume = 1'b1;
              take_header = 1'b1;
              last_error = beat_last;
              parse_next = PARSE_STATE;
            end
          end else begin
            consume = 1'b1;
            type_error = 1'b1;
            parse_next = beat_last ? PARSE_HEADER : PARSE_DROP;
          end
        end
      end
      PARSE_STATE: begin
        if (beat_valid) begin
          consume = 1'b1;
          take_state = 1'b1;
          last_error = beat_last != (pending_words_q == 12'd0);
          parse_next = (pending_words_q == 12'd0) ? PARSE_HEADER : PARSE_REFILL;
        end
      end
      PARSE_REFILL: begin
        if (beat_valid && slot_free) begin
          consume = 1'b1;
          push = 1'b1;
          last_error = beat_last != (beats_left_q == 10'd1);
          if (beats_left_q == 10'd1) begin
            parse_next = PARSE_HEADER;
          end
        end
      end
      PARSE_TABLE: begin
        if (beat_valid && table_ready) begin
          table_step = 1'b1;
          if (table_word_q == 2'd3) begin
            consume = 1'b1;
            last_error = beat_last != (table_beat_q == 6'd63);
            if (table_beat_q == 6'd63) begin
              parse_next = PARSE_HEADER;
            end
          end
        end
      end
      default: begin
        if (beat_valid) begin
          consume = 1'b1;
          if (beat_last) begin
            parse_next = PARSE_HEADER;
          end
        end
      end
    endcase
  end

  wire [1:0] ingress_count_next = ingress_count_q + {1'b0, accept} - {1'b0, consume};

  always @(posedge clk) begin
    if (!rst_n) begin
      ingress_read_q <= 1'b0;
      ingress_write_q <= 1'b0;
      ingress_count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      ingress_count_q <= ingress_count_next;
      ready_q <= ingress_count_next != 2'd2;
      if (accept) begin
        ingress_write_q <= ~ingress_write_q;
      end
      if (consume) begin
        ingress_read_q <= ~ingress_read_q;
      end
    end
  end

  // the valid input reaches two gate enables instead of every data flop
  genvar entry;
  generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : u_ingress
      wire ingress_clk;

      clock_gate u_gate (
        .clk(clk),
        .en(accept && (ingress_write_q == entry)),
        .test_en(test_en),
        .gclk(ingress_clk)
      );

      reg [128:0] beat_q;

      always @(posedge ingress_clk) begin
        beat_q <= {wgt_tlast, wgt_tdata};
      end

      assign ingress_q[entry] = beat_q;
    end
  endgenerate

  // tile fields wait here until the lanes load them
  reg load_q;
  reg grant_q;
  reg type_error_q;
  reg last_error_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      parse_q <= PARSE_HEADER;
      beats_left_q <= 10'd0;
      table_beat_q <= 6'd0;
      table_word_q <= 2'd0;
      pending_valid_q <= 1'b0;
      pending_tensor_q <= 1'b0;
      pending_bank_q <= 1'b0;
      pending_release_q <= 1'b0;
      pending_words_q <= 12'd0;
      type_error_q <= 1'b0;
      last_error_q <= 1'b0;
    end else begin
      parse_q <= parse_next;
      type_error_q <= type_error;
      last_error_q <= last_error;
      if (take_header) begin
        pending_tensor_q <= beat[4];
        pending_bank_q <= beat[5];
        pending_release_q <= beat[6];
        pending_words_q <= beat_words;
        beats_left_q <= {1'b0, beat_words[11:3]} + {9'd0, |beat_words[2:0]};
      end
      if (push) begin
        beats_left_q <= beats_left_q - 10'd1;
      end
      if (take_state) begin
        pending_valid_q <= 1'b1;
      end else if (load_q) begin
        pending_valid_q <= 1'b0;
      end
      if (parse_q == PARSE_HEADER) begin
        table_beat_q <= 6'd0;
        table_word_q <= 2'd0;
      end else if (table_step) begin
        table_word_q <= table_word_q + 2'd1;
        if (table_word_q == 2'd3) begin
          table_beat_q <= table_beat_q + 6'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (take_state) begin
      pending_states_q <= beat[16*LANES-1:0];
    end
  end

  assign pending_valid = pending_valid_q;
  assign pending_tensor = pending_tensor_q;
  assign pending_bank = pending_bank_q;
  assign pending_release = pending_release_q;
  assign pending_states = pending_states_q;
  assign record_type_error = type_error_q;
  assign wgt_last_error = last_error_q;

  // table writes, one word a cycle into every lane
  reg table_write_q;
  reg [7:0] table_address_q;
  reg [31:0] table_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      table_write_q <= 1'b0;
    end else begin
      table_write_q <= table_step;
    end
  end

  always @(posedge clk) begin
    if (table_step) begin
      table_address_q <= {table_beat_q, table_word_q};
      table_data_q <= beat[32*table_word_q +: 32];
    end
  end

  assign table_write = table_write_q;
  assign table_address = table_address_q;
  assign table_data = table_data_q;

  // window of four beats; a record starts on a beat boundary, so its
  // padding is skipped when the next tile loads
  wire [127:0] slot_q [0:3];
  reg [1:0] tail_q;
  reg [4:0] head_q;
  reg [11:0] remaining_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      grant_q <= 1'b0;
    end else begin
      load_q <= load_next;
      grant_q <= grant_next;
    end
  end

  // grant in lane order
  wire [3:0] prefix [0:LANES];
  assign prefix[0] = 4'd0;

  genvar lane;
  genvar word;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : u_prefix
      assign prefix[lane+1] = prefix[lane] + {3'd0, requests[lane]};
    end
  endgenerate

  // the words left of the record are also kept clamped to 2 * LANES, which
  // is all that the grant and the stall term need to see.
  localparam [4:0] NEAR_LIMIT = 2 * LANES;
  reg [4:0] near_q;

  wire [3:0] requested = grant_q ? prefix[LANES] : 4'd0;

  // the request count as one-hot, from the at-least counts of two halves of
  // four lanes, to select among the values formed for every count.
  wire [7:0] padded = {{(8-LANES){1'b0}}, requests} & {8{grant_q}};
  wire [4:0] low_least;
  wire [4:0] high_least;
  wire [8:0] least;
  wire [LANES:0] exactly;

  assign low_least[0] = 1'b1;
  assign low_least[1] = |padded[3:0];
  assign low_least[2] = (padded[0] & (padded[1] | padded[2] | padded[3])) | (padded[1] & (padded[2] | padded[3])) | (padded[2] & padded[3]);
  assign low_least[3] = (padded[0] & padded[1] & (padded[2] | padded[3])) | (padded[2] & padded[3] & (padded[0] | padded[1]));
  assign low_least[4] = &padded[3:0];
  assign high_least[0] = 1'b1;
  assign high_least[1] = |padded[7:4];
  assign high_least[2] = (padded[4] & (padded[5] | padded[6] | padded[7])) | (padded[5] & (padded[6] | padded[7])) | (padded[6] & padded[7]);
  assign high_least[3] = (padded[4] & padded[5] & (padded[6] | padded[7])) | (padded[6] & padded[7] & (padded[4] | padded[5]));
  assign high_least[4] = &padded[7:4];

  genvar count;
  generate
    for (count = 0; count <= 8; count = count + 1) begin : u_least
      wire [4:0] pairs;
      for (lane = 0; lane <= 4; lane = lane + 1) begin : u_pair
        if (count - lane >= 0 && count - lane <= 4) begin : u_term
          assign pairs[lane] = low_least[lane] & high_least[count - lane];
        end else begin : u_none
          assign pairs[lane] = 1'b0;
        end
      end
      assign least[count] = |pairs;
    end
    for (count = 0; count <= LANES; count = count + 1) begin : u_exactly
      if (count == 8) begin : u_top
        assign exactly[count] = least[count];
      end else begin : u_inner
        assign exactly[count] = least[count] & ~least[count + 1];
      end
    end
  endgenerate
  wire [3:0] remaining_limit = (near_q >= LANES) ? LANE_COUNT : near_q[3:0];
  wire [2:0] realign = 3'd0 - head_q[2:0];
  wire [2:0] padding = load_q ? realign : 3'd0;
  wire [4:0] head_aligned = {head_q[4:3] + {1'b0, |head_q[2:0]}, 3'd0};
  wire far_left = remaining_q >= 3 * LANES;

  // grant count, next head and words left for every request count, from
  // registers, so that the late requests only pick one. Words beyond the
  // record are not granted, so a short record cannot empty the window.
  wire [3:0] granted_for [0:LANES];
  wire [4:0] head_for [0:LANES];
  wire [3:0] slot_select_for [0:LANES];
  wire [7:0] rotate_select_for [0:LANES];
  wire [4:0] near_for [0:LANES];

  generate
    for (lane = 0; lane <= LANES; lane = lane + 1) begin : u_head
      wire [4:0] near_left = remaining_q[4:0] - {1'b0, granted_for[lane]};
      assign granted_for[lane] = (lane < remaining_limit) ? lane : remaining_limit;
      assign head_for[lane] = load_q ? head_aligned : head_q + {1'b0, granted_for[lane]};
      assign slot_select_for[lane] = 4'b0001 << head_for[lane][4:3];
      assign rotate_select_for[lane] = 8'b00000001 << head_for[lane][2:0];
      assign near_for[lane] = (far_left || near_left >= NEAR_LIMIT) ? NEAR_LIMIT : near_left;
    end
  endgenerate

  reg [3:0] granted;
  reg [4:0] head_next;
  reg [4:0] near_chosen_next;
  reg [3:0] slot_select_next;
  reg [7:0] rotate_select_next;
  integer pick;

  always @(*) begin
    granted = 4'd0;
    head_next = 5'd0;
    near_chosen_next = 5'd0;
    slot_select_next = 4'd0;
    rotate_select_next = 8'd0;
    for (pick = 0; pick <= LANES; pick = pick + 1) begin
      granted = granted | ({4{exactly[pick]}} & granted_for[pick]);
      head_next = head_next | ({5{exactly[pick]}} & head_for[pick]);
      near_chosen_next = near_chosen_next | ({5{exactly[pick]}} & near_for[pick]);
      slot_select_next = slot_select_next | ({4{exactly[pick]}} & slot_select_for[pick]);
      rotate_select_next = rotate_select_next | ({8{exactly[pick]}} & rotate_select_for[pick]);
    end
  end
  wire [5:0] level_pushed = level_q + (push ? 6'd8 : 6'd0);
  wire [5:0] level_next = level_pushed - {2'd0, granted} - {3'd0, padding};
  wire [11:0] remaining_next = load_q ? pending_words_q : remaining_q - {8'd0, granted};
  wire [4:0] near_loaded = (pending_words_q >= {7'd0, NEAR_LIMIT}) ? NEAR_LIMIT : pending_words_q[4:0];
  wire [4:0] near_next = load_q ? near_loaded : near_chosen_next;

  // stall term for the next cycle: the level after the grants below
  // min(LANES, words left). The level is also kept as comparisons with every
  // threshold that the term uses, formed a cycle ahead for every grant count,
  // so that only the late requests and a few selections remain in the term.
  localparam THRESHOLDS = 2 * LANES + 1;
  reg [THRESHOLDS-1:0] below_q;
  reg under_near_q;
  reg under_near_pushed_q;

  wire [THRESHOLDS-1:0] below_for [0:LANES];
  wire [LANES:0] under_near_for;
  wire [LANES:0] under_near_pushed_for;
  wire [4:0] near_chosen [0:LANES];

  genvar threshold;
  generate
    for (lane = 0; lane <= LANES; lane = lane + 1) begin : u_level
      wire [6:0] level_after = {1'b0, level_pushed} - {3'd0, granted_for[lane]} - {4'd0, padding};
      assign near_chosen[lane] = load_q ? near_loaded : near_for[lane];
      assign under_near_for[lane] = level_after < {2'd0, near_chosen[lane]};
      assign under_near_pushed_for[lane] = level_after + 7'd8 < {2'd0, near_chosen[lane]};
      for (threshold = 0; threshold < THRESHOLDS; threshold = threshold + 1) begin : u_below
        if (threshold == 0) begin : u_none
          assign below_for[lane][threshold] = 1'b0;
        end else begin : u_some
          assign below_for[lane][threshold] = level_after < threshold;
        end
      end
    end
  endgenerate

  reg [THRESHOLDS-1:0] below_chosen;
  integer pick_level;

  always @(*) begin
    below_chosen = {THRESHOLDS{1'b0}};
    for (pick_level = 0; pick_level <= LANES; pick_level = pick_level + 1) begin
      below_chosen = below_chosen | ({THRESHOLDS{exactly[pick_level]}} & below_for[pick_level]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      below_q <= {{(THRESHOLDS-1){1'b1}}, 1'b0};
      under_near_q <= 1'b0;
      under_near_pushed_q <= 1'b0;
    end else begin
      below_q <= below_chosen;
      under_near_q <= |(exactly & under_near_for);
      under_near_pushed_q <= |(exactly & under_near_pushed_for);
    end
  end

  wire [LANES:0] short_for;
  wire low_for_record = push ? under_near_pushed_q : under_near_q;

  generate
    for (lane = 0; lane <= LANES; lane = lane + 1) begin : u_short
      localparam PUSHED_THRESHOLD = (LANES + lane >= 8) ? LANES + lane - 8 : 0;
      wire many_left = near_q >= LANES + lane;
      wire low_for_lanes = push ? below_q[PUSHED_THRESHOLD] : below_q[LANES + lane];
      assign short_for[lane] = many_left ? low_for_lanes : low_for_record;
    end
  endgenerate

  wire [6:0] level_loaded = {1'b0, level_pushed} - {4'd0, realign};
  wire [3:0] words_first = (pending_words_q >= LANES) ? LANE_COUNT : pending_words_q[3:0];
  wire short_at_load = level_loaded < {3'd0, words_first};

  // short_for rises with the grant count, so the largest count reached decides
  wire [LANES:0] least_lanes = least[LANES:0];

  assign window_short = load_q ? short_at_load : |(least_lanes & short_for);

  always @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= 2'd0;
      head_q <= 5'd0;
      level_q <= 6'd0;
      remaining_q <= 12'd0;
      near_q <= 5'd0;
    end else begin
      level_q <= level_next;
      remaining_q <= remaining_next;
      near_q <= near_next;
      head_q <= head_next;
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
    end
  end

  // each slot is written through its own clock gate
  generate
    for (word = 0; word < 4; word = word + 1) begin : u_slot_write
      wire slot_clk;

      clock_gate u_gate (
        .clk(clk),
        .en(push && (tail_q == word)),
        .test_en(test_en),
        .gclk(slot_clk)
      );

      reg [127:0] words_q;

      always @(posedge slot_clk) begin
        words_q <= beat[127:0];
      end

      assign slot_q[word] = words_q;
    end
  endgenerate

  // one-hot copies of the head position drive the word select, so that no
  // select net carries hundreds of loads.
  localparam COPIES = 4;
  reg [3:0] slot_select_q [0:COPIES-1];
  reg [7:0] rotate_select_q [0:COPIES-1];
  integer copy;

  always @(posedge clk) begin
    for (copy = 0; copy < COPIES; copy = copy + 1) begin
      if (!rst_n) begin
        slot_select_q[copy] <= 4'b0001;
        rotate_select_q[copy] <= 8'b00000001;
      end else begin
        slot_select_q[copy] <= slot_select_next;
        rotate_select_q[copy] <= rotate_select_next;
      end
    end
  end

  // sixteen words from the head slot and the one after it
  wire [15:0] pair_word [0:15];

  genvar choice;
  generate
    for (word = 0; word < 16; word = word + 1) begin : u_pair
      wire [15:0] term [0:3];
      for (choice = 0; choice < 4; choice = choice + 1) begin : u_slot
        assign term[choice] = {16{slot_select_q[word % COPIES][choice]}} & slot_q[(choice + word / 8) % 4][16*(word % 8) +: 16];
      end
      assign pair_word[word] = term[0] | term[1] | term[2] | term[3];
    end
  endgenerate

  // eight words from the head, then each lane's word by its prefix
  wire [15:0] head_word [0:7];

  generate
    for (word = 0; word < 8; word = word + 1) begin : u_rotate
      wire [15:0] term [0:7];
      for (choice = 0; choice < 8; choice = choice + 1) begin : u_offset
        assign term[choice] = {16{rotate_select_q[word % COPIES][choice]}} & pair_word[choice + word];
      end
      assign head_word[word] = term[0] | term[1] | term[2] | term[3] | term[4] | term[5] | term[6] | term[7];
    end
  endgenerate

  wire word_clk;

  clock_gate u_gate (
    .clk(clk),
    .en(grant_q | ~rst_n),
    .test_en(test_en),
    .gclk(word_clk)
  );

  reg [16*LANES-1:0] word_q;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : u_word
      always @(posedge word_clk) begin
        if (!rst_n) begin
          word_q[16*lane +: 16] <= 16'd0;
        end else begin
          word_q[16*lane +: 16] <= head_word[prefix[lane][2:0]];
        end
      end
    end
  endgenerate

  assign refill_words = word_q;

  integer check;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (level_q <= 6'd32);
      assert ({2'd0, granted} <= level_q);
      assert (!(push && level_q > 6'd24));
      assert (!(load_q && grant_q));
      assert (slot_select_q[0] == 4'b0001 << head_q[4:3]);
      for (check = 0; check < THRESHOLDS; check = check + 1) begin
        assert (below_q[check] == (level_q < check[5:0]));
      end
      assert (under_near_q == ({1'b0, level_q} < {2'd0, near_q}));
      assert (near_q == ((remaining_q >= {7'd0, NEAR_LIMIT}) ? NEAR_LIMIT : remaining_q[4:0]));
      assert (rotate_select_q[0] == 8'b00000001 << head_q[2:0]);
      assert (exactly == ({{LANES{1'b0}}, 1'b1} << requested));
    end
  end

endmodule

module activation_banks (
  input clk,
  input rst_n,
  input test_en,
  input [31:0] act_tdata,
  input act_tvalid,
  input act_tlast,
  output act_tready,
  input advance_next,
  input read_next,
  input load_next,
  input tile_bank,
  input tile_release,
  output [1:0] bank_loaded,
  output [31:0] broadcast_word,
  output broadcast_valid,
  output broadcast_first,
  output broadcast_last,
  output broadcast_tile_last,
  output [7:0] read_column,
  output act_last_error
);

  // loader
  reg ready_q;
  reg write_q;
  reg [31:0] write_data_q;
  reg [7:0] write_address_q;
  reg write_bank_q;
  reg write_final_q;
  reg load_bank_q;
  reg [7:0] load_count_q;
  reg [1:0] loaded_q;
  reg error_q;

  assign act_tready = ready_q & rst_n;

  wire accept = act_tvalid & act_tready;
  wire load_final = load_count_q == 8'd255;
  wire next_load_bank = (accept && load_final) ? ~load_bank_q : load_bank_q;

  // the release of a bank, taken with its last column into the broadcast register
  reg advance_q;
  reg read_q;
  reg tile_load_q;
  reg tile_bank_q;
  reg tile_release_q;
  reg [7:0] column_q;
  reg stage_valid_q;
  reg [7:0] stage_column_q;
  reg stage_bank_q;
  reg stage_release_q;

  wire release_now = advance_q & stage_valid_q & stage_release_q & (stage_column_q == 8'd255);
  wire [1:0] release_bank = {release_now & stage_bank_q, release_now & ~stage_bank_q};
  wire [1:0] finish_bank = {write_q & write_final_q & write_bank_q, write_q & write_final_q & ~write_bank_q};
  wire [1:0] next_loaded = (loaded_q & ~release_bank) | finish_bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      write_q <= 1'b0;
      write_address_q <= 8'd0;
      write_bank_q <= 1'b0;
      write_final_q <= 1'b0;
      load_bank_q <= 1'b0;
      load_count_q <= 8'd0;
      loaded_q <= 2'b00;
      error_q <= 1'b0;
    end else begin
      ready_q <= ~next_loaded[next_load_bank];
      write_q <= accept;
      write_address_q <= load_count_q;
      write_bank_q <= load_bank_q;
      write_final_q <= load_final;
      load_bank_q <= next_load_bank;
      loaded_q <= next_loaded;
      error_q <= accept & (act_tlast != load_final);
      if (accept) begin
        load_count_q <= load_count_q + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      write_data_q <= act_tdata;
    end
  end

  assign bank_loaded = loaded_q;
  assign act_last_error = error_q;

  // column read of the running tile
  always @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
      read_q <= 1'b0;
      tile_load_q <= 1'b0;
    end else begin
      advance_q <= advance_next;
      read_q <= read_next;
      tile_load_q <= load_next;
    end
  end

  wire read_clk;

  clock_gate u_gate (
    .clk(clk),
    .en(advance_q | tile_load_q | ~rst_n),
    .test_en(test_en),
    .gclk(read_clk)
  );

  always @(posedge read_clk) begin
    if (!rst_n) begin
      tile_bank_q <= 1'b0;
      tile_release_q <= 1'b0;
      column_q <= 8'd0;
    end else if (tile_load_q) begin
      tile_bank_q <= tile_bank;
      tile_release_q <= tile_release;
      column_q <= 8'd0;
    end else if (read_q) begin
      column_q <= column_q + 8'd1;
    end
  end

  wire [31:0] read_data_0;
  wire [31:0] read_data_1;

  bank_ram u_bank0 (
    .clk(clk),
    .test_en(test_en),
    .read(read_q & ~tile_bank_q),
    .read_address(column_q),
    .write(write_q & ~write_bank_q),
    .write_address(write_address_q),
    .write_data(write_data_q),
    .read_data(read_data_0)
  );

  bank_ram u_bank1 (
    .clk(clk),
    .test_en(test_en),
    .read(read_q & tile_bank_q),
    .read_address(column_q),
    .write(write_q & write_bank_q),
    .write_address(write_address_q),
    .write_data(write_data_q),
    .read_data(read_data_1)
  );

  // broadcast register at the bank end
  reg [31:0] word_q;
  reg valid_q;
  reg first_q;
  reg last_q;
  reg tile_last_q;

  always @(posedge read_clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_column_q <= 8'd0;
      stage_bank_q <= 1'b0;
      stage_release_q <= 1'b0;
      word_q <= 32'd0;
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      tile_last_q <= 1'b0;
    end else if (advance_q) begin
      stage_valid_q <= read_q;
      stage_column_q <= column_q;
      stage_bank_q <= tile_bank_q;
      stage_release_q <= tile_release_q;
      if (stage_valid_q) begin
        word_q <= stage_bank_q ? read_data_1 : read_data_0;
      end
      valid_q <= stage_valid_q;
      first_q <= stage_column_q[4:0] == 5'd0;
      last_q <= stage_column_q[4:0] == 5'd31;
      tile_last_q <= stage_column_q == 8'd255;
    end
  end

  assign broadcast_word = word_q;
  assign broadcast_valid = valid_q;
  assign broadcast_first = first_q;
  assign broadcast_last = last_q;
  assign broadcast_tile_last = tile_last_q;
  assign read_column = column_q;

  // no read and write meet on one bank
  always @(posedge clk) begin
    if (rst_n && read_q) begin
      assert (!(write_q && (write_bank_q == tile_bank_q)));
      assert (loaded_q[tile_bank_q]);
    end
  end

endmodule

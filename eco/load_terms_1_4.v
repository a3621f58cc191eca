module load_terms #(
  parameter LANES = 8
) (
  input load_qn,
  input rst_n,
  input [5:0] level_qn,
  input [2:0] parse_qn,
  input [1:0] ingress_count_qn,
  input [11:0] pending_words_qn,
  input [5:0] load_cut_qn,
  input [1:0] load_slot_qn,
  output load,
  output [16:1] below,
  output under_near,
  output under_near_pushed,
  output [5:0] level,
  output [3:0] slot,
  output [1:0] head_high,
  output covered
);

  wire [5:0] level_q = ~level_qn;
  wire [2:0] parse_q = ~parse_qn;
  wire [1:0] ingress_count_q = ~ingress_count_qn;
  wire [11:0] pending_words_q = ~pending_words_qn;
  wire [5:0] load_cut_q = ~load_cut_qn;
  wire [1:0] load_slot_q = ~load_slot_qn;

  wire push = (parse_q == 3'd2) & (ingress_count_q != 2'd0) & (level_q <= 6'd24);
  wire [5:0] level_pushed = level_q + (push ? 6'd8 : 6'd0);
  wire [6:0] level_cut = {1'b0, level_pushed} - {1'b0, load_cut_q};
  wire [4:0] near_loaded = (pending_words_q >= 12'd16) ? 5'd16 : pending_words_q[4:0];

  // the registers' synchronous reset values hold in reset
  assign load = ~load_qn;
  assign under_near = rst_n & (level_cut < {2'd0, near_loaded});
  assign under_near_pushed = rst_n & (level_cut + 7'd8 < {2'd0, near_loaded});
  assign level = {6{rst_n}} & (level_pushed - load_cut_q);
  assign slot = rst_n ? 4'b0001 << load_slot_q : 4'b0001;
  assign head_high = {2{rst_n}} & load_slot_q;

  // The load's stall term, true where the window covers the first step: a
  // beat pushed in the load cycle covers it alone, so push enters last.
  wire [6:0] level_unpushed_cut = {1'b0, level_q} - {1'b0, load_cut_q};
  wire [3:0] words_first = (pending_words_q >= 12'd8) ? 4'd8 : pending_words_q[3:0];
  assign covered = push | ~(level_unpushed_cut < {3'd0, words_first});

  genvar threshold;
  generate
    for (threshold = 1; threshold <= 16; threshold = threshold + 1) begin : u_below
      assign below[threshold] = ~rst_n | (level_cut < threshold);
    end
  endgenerate

endmodule

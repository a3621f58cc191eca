module config_node #(
  parameter LANES = 8
) (
  input cfg_clk,
  input cfg_rst_n,
  input cfg_core_rst_n,
  input cfg_in_valid,
  input [47:0] cfg_in_data,
  output cfg_out_valid,
  output [47:0] cfg_out_data,
  input core_clk,
  input core_rst_n,
  input core_cfg_rst_n,
  input ev_busy,
  input ev_advance,
  input ev_stall_window,
  input ev_stall_bank,
  input ev_stall_scale,
  input ev_stall_output,
  input ev_tile_done,
  input err_record_type,
  input err_wgt_last,
  input err_act_last
);

  localparam [31:0] ENGINE_ID = 32'h47454D56;
  localparam [3:0] LANE_COUNT = LANES[3:0];
  localparam COUNTERS = 7;

  // frame fields
  wire frame_write = cfg_in_data[47];
  wire frame_response = cfg_in_data[46];
  wire [5:0] frame_hops = cfg_in_data[45:40];
  wire [7:0] frame_address = cfg_in_data[39:32];
  wire [31:0] frame_value = cfg_in_data[31:0];
  wire frame_here = cfg_in_valid & ~frame_response & (frame_hops == 6'd0);
  wire register_write = frame_here & frame_write;

  // handshake ends are cleared by both resets
  wire cfg_handshake_rst_n = cfg_rst_n & cfg_core_rst_n;
  wire core_handshake_rst_n = core_rst_n & core_cfg_rst_n;

  // scratch register
  reg [31:0] scratch;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      scratch <= 32'd0;
    end else if (register_write & (frame_address == 8'h02)) begin
      scratch <= frame_value;
    end
  end

  // command request, cfg side
  reg request_toggle;
  reg busy;
  reg snapped;
  reg command_snapshot;
  reg command_clear;
  wire acknowledge_sync;

  // A core reset clears the acknowledgement toggle, which can look like an
  // acknowledgement here. The reset reaches this end through two cfg_clk
  // flops no later than the cleared toggle does, and it takes priority.
  wire command_start = register_write & (frame_address == 8'h03) & (|frame_value[1:0]) & ~busy;
  wire command_done = busy & (acknowledge_sync == request_toggle);

  always @(posedge cfg_clk) begin
    if (!cfg_handshake_rst_n) begin
      request_toggle <= 1'b0;
      busy <= 1'b0;
      snapped <= 1'b0;
      command_snapshot <= 1'b0;
      command_clear <= 1'b0;
    end else if (command_start) begin
      request_toggle <= ~request_toggle;
      busy <= 1'b1;
      snapped <= 1'b0;
      command_snapshot <= frame_value[0];
      command_clear <= frame_value[1];
    end else if (command_done) begin
      busy <= 1'b0;
      snapped <= command_snapshot;
    end
  end

  // command apply, core side
  // The command bits are held on the cfg side from the request toggle until
  // the acknowledgement returns, so the core reads them only when the
  // synchronized toggle differs from its own.
  reg acknowledge_toggle;
  wire request_sync;

  synchronizer u_request_sync (
    .clk(core_clk),
    .rst_n(core_handshake_rst_n),
    .d(request_toggle),
    .q(request_sync)
  );

  always @(posedge core_clk) begin
    if (!core_handshake_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_sync;
    end
  end

  wire command_apply = core_handshake_rst_n & (request_sync ^ acknowledge_toggle);
  wire apply_snapshot = command_apply & command_snapshot;
  wire apply_clear = command_apply & command_clear;

  synchronizer u_acknowledge_sync (
    .clk(cfg_clk),
    .rst_n(cfg_handshake_rst_n),
    .d(acknowledge_toggle),
    .q(acknowledge_sync)
  );

  // event counters
  // The event of the cycle in which a command is applied is not counted.
  wire [COUNTERS-1:0] events = {ev_stall_output, ev_stall_scale, ev_stall_bank, ev_stall_window, ev_tile_done, ev_advance, ev_busy};
  wire [32*COUNTERS-1:0] snapshots;

  genvar i;

  generate
    for (i = 0; i < COUNTERS; i = i + 1) begin : g_counter
      reg [31:0] count;
      reg [31:0] snapshot;

      always @(posedge core_clk) begin
        if (!core_rst_n) begin
          count <= 32'd0;
        end else if (apply_clear) begin
          count <= 32'd0;
        end else if (events[i] & ~command_apply) begin
          count <= count + 32'd1;
        end
      end

      always @(posedge core_clk) begin
        if (apply_snapshot) begin
          snapshot <= count;
        end
      end

      assign snapshots[32*i+31:32*i] = snapshot;
    end
  endgenerate

  // sticky error bits
  reg [2:0] errors;
  reg [2:0] errors_snapshot;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      errors <= 3'd0;
    end else if (apply_clear) begin
      errors <= 3'd0;
    end else begin
      errors <= errors | {err_act_last, err_wgt_last, err_record_type};
    end
  end

  always @(posedge core_clk) begin
    if (apply_snapshot) begin
      errors_snapshot <= errors;
    end
  end

  // register read
  // Snapshot values change only while SNAPPED is low, and they reach the
  // ring only through this select.
  reg [31:0] snapshot_value;
  reg [31:0] read_value;

  always @(*) begin
    case (frame_address[2:0])
      3'd0: snapshot_value = snapshots[31:0];
      3'd1: snapshot_value = snapshots[63:32];
      3'd2: snapshot_value = snapshots[95:64];
      3'd3: snapshot_value = snapshots[127:96];
      3'd4: snapshot_value = snapshots[159:128];
      3'd5: snapshot_value = snapshots[191:160];
      3'd6: snapshot_value = snapshots[223:192];
      default: snapshot_value = {29'd0, errors_snapshot};
    endcase
  end

  always @(*) begin
    if (frame_address[7:3] == 5'b00010) begin
      read_value = snapped ? snapshot_value : 32'd0;
    end else begin
      case (frame_address)
        8'h00: read_value = ENGINE_ID;
        8'h01: read_value = {28'd0, LANE_COUNT};
        8'h02: read_value = scratch;
        8'h04: read_value = {30'd0, snapped, busy};
        default: read_value = 32'd0;
      endcase
    end
  end

  // ring output register
  reg out_valid;
  reg [47:0] out_data;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      out_valid <= 1'b0;
      out_data <= 48'd0;
    end else begin
      out_valid <= cfg_in_valid;
      if (!cfg_in_valid) begin
        out_data <= 48'd0;
      end else if (frame_response) begin
        out_data <= cfg_in_data;
      end else if (frame_hops != 6'd0) begin
        out_data <= {frame_write, 1'b0, frame_hops - 6'd1, cfg_in_data[39:0]};
      end else if (frame_write) begin
        out_data <= {2'b11, cfg_in_data[45:0]};
      end else begin
        out_data <= {2'b01, cfg_in_data[45:32], read_value};
      end
    end
  end

  assign cfg_out_valid = out_valid;
  assign cfg_out_data = out_data;

endmodule

// Input stream skid buffer, width masking, control decode and page framing.
module stream_input #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [255:0]        s_axis_tdata,
  input  logic [31:0]         s_axis_tkeep,
  input  logic [1:0]          s_axis_tuser,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  input  logic [1:0]          width_code,
  input  logic                chunk_plain,
  input  logic                sweep_busy,
  input  logic [1:0]          slot_release,
  output logic [1:0]          slot_busy,

  output logic                grp_valid,
  input  logic                grp_ready,
  output logic [LANES*64-1:0] grp_value,
  output logic [LANES-1:0]    grp_lane_valid,
  output logic                grp_last,
  output logic                grp_bypass,
  output logic                grp_slot,
  output logic                page_start,

  output logic                cmd_valid,
  output logic [63:0]         cmd_data,
  input  logic                cmd_done,
  output logic                protocol_error
);

  localparam int PARTS  = (4 + LANES - 1) / LANES;
  localparam int PADDED = PARTS * LANES;
  localparam int PW     = (PARTS > 1) ? $clog2(PARTS) : 1;

  // WIDTH MASK
  logic [63:0]  value_mask;
  logic [255:0] port_data;
  logic [3:0]   port_slots;

  always_comb begin
    case (width_code)
      2'd0:    value_mask = 64'h0000_0000_0000_00ff;
      2'd1:    value_mask = 64'h0000_0000_0000_ffff;
      2'd2:    value_mask = 64'h0000_0000_ffff_ffff;
      default: value_mask = 64'hffff_ffff_ffff_ffff;
    endcase
  end

  // Control beats keep their fields whatever the configured width.
  assign port_data  = s_axis_tuser[0] ? s_axis_tdata : (s_axis_tdata & {4{value_mask}});
  assign port_slots = {s_axis_tkeep[24], s_axis_tkeep[16], s_axis_tkeep[8], s_axis_tkeep[0]};

  // Only the first byte enable of each slot and tuser bit 0 carry meaning.
  logic unused_port_bits;

  assign unused_port_bits = ^{s_axis_tkeep[31:25], s_axis_tkeep[23:17], s_axis_tkeep[15:9],
                              s_axis_tkeep[7:1], s_axis_tuser[1]};

  // SKID BUFFER
  logic         ready_q;
  logic         take;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [3:0]   skid_slots;
  logic         skid_control;
  logic         skid_last;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [3:0]   beat_slots;
  logic         beat_control;
  logic         beat_last;
  logic         beat_done;
  logic         beat_free;
  logic         skid_valid_next;
  logic         control_next;

  // The register is ANDed with the reset register so that no beat is taken in
  // the first cycle of a reset.
  assign s_axis_tready = ready_q & ~rst;
  assign take          = s_axis_tvalid & s_axis_tready;
  assign beat_free     = ~beat_valid | beat_done;

  logic beat_clk;
  logic skid_clk;
  logic beat_load;
  logic skid_load;

  assign beat_load = beat_free & (skid_valid | take);
  assign skid_load = take & ~(beat_free & ~skid_valid);

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (skid_valid) begin
      beat_data    <= skid_data;
      beat_slots   <= skid_slots;
      beat_control <= skid_control;
      beat_last    <= skid_last;
    end else begin
      beat_data    <= port_data;
      beat_slots   <= port_slots;
      beat_control <= s_axis_tuser[0];
      beat_last    <= s_axis_tlast;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data    <= port_data;
    skid_slots   <= port_slots;
    skid_control <= s_axis_tuser[0];
    skid_last    <= s_axis_tlast;
  end

  // Nothing behind a control beat is taken, so later beats are masked with the
  // width that the control beat may load.
  always_comb begin
    skid_valid_next = skid_valid;
    control_next    = 1'b0;
    if (beat_free) begin
      skid_valid_next = skid_valid & take;
      if (skid_valid) begin
        control_next = skid_control | (take & s_axis_tuser[0]);
      end else begin
        control_next = take & s_axis_tuser[0];
      end
    end else begin
      skid_valid_next = skid_valid | take;
      control_next    = beat_control | (skid_valid & skid_control) | (take & s_axis_tuser[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      ready_q    <= ~skid_valid_next & ~control_next & ~sweep_busy;
    end
  end

  // GROUP SELECT
  logic [PW-1:0]       part;
  logic                last_part;
  logic [PADDED*64-1:0] padded_data;
  logic [PADDED-1:0]   padded_slots;
  logic [LANES-1:0]    part_slots;
  logic [3:0]          part_count;
  logic [3:0]          beat_count;

  assign padded_data  = (PADDED*64)'(beat_data);
  assign padded_slots = PADDED'(beat_slots);
  assign last_part    = (part == PW'(PARTS - 1));
  assign grp_value    = padded_data[part*LANES*64 +: LANES*64];
  assign part_slots   = padded_slots[part*LANES +: LANES];

  always_comb begin
    part_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      part_count = part_count + 4'(part_slots[lane]);
    end
    beat_count = '0;
    for (int slot = 0; slot < 4; slot++) begin
      beat_count = beat_count + 4'(beat_slots[slot]);
    end
  end

  // PAGE FRAMING
  logic        page_open;
  logic [10:0] page_count;
  logic        in_slot;
  logic        overflow;
  logic        data_beat;
  logic        slot_ready;
  logic        group_taken;
  logic [10:0] count_next;
  logic [3:0]  room;            // bit k: exactly k more values fit in the page
  logic        beat_fits;

  assign data_beat   = beat_valid & ~beat_control;
  assign slot_ready  = page_open | ~slot_busy[in_slot];
  // The whole beat moves to the next page, so the limit is checked before its
  // first group. The room flags are kept in registers to keep the compare off
  // the path into the probe core and the replay buffer.
  assign count_next  = page_count + 11'(part_count);
  assign beat_fits   = ~((room[0] & beat_count >= 4'd1) | (room[1] & beat_count >= 4'd2)
                       | (room[2] & beat_count >= 4'd3) | (room[3] & beat_count >= 4'd4));
  assign overflow    = page_open & (part == '0) & ~beat_fits;
  assign grp_valid   = data_beat & slot_ready;
  assign grp_lane_valid = overflow ? '0 : part_slots;
  assign grp_last    = overflow | (beat_last & last_part);
  assign grp_bypass  = chunk_plain;
  assign grp_slot    = in_slot;
  assign group_taken = grp_valid & grp_ready;
  assign page_start  = group_taken & ~page_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      page_open  <= 1'b0;
      page_count <= '0;
      room       <= '0;
      in_slot    <= 1'b0;
      part       <= '0;
      slot_busy  <= '0;
    end else begin
      if (group_taken) begin
        if (grp_last) begin
          page_open  <= 1'b0;
          page_count <= '0;
          room       <= '0;
          in_slot    <= ~in_slot;
        end else begin
          page_open  <= 1'b1;
          page_count <= count_next;
          for (int k = 0; k < 4; k++) begin
            room[k] <= (count_next == 11'(1024 - k));
          end
        end
        if (!overflow) begin
          part <= last_part ? '0 : part + 1'b1;
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (page_start && in_slot == slot[0]) begin
          slot_busy[slot] <= 1'b1;
        end else if (slot_release[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  // CONTROL DECODE
  logic [7:0] opcode;
  logic       known_opcode;
  logic       control_drop;

  assign opcode       = beat_data[7:0];
  assign known_opcode = (opcode == 8'h01) | (opcode == 8'h02) | (opcode == 8'h03);
  assign control_drop = beat_valid & beat_control & (page_open | ~known_opcode);
  assign cmd_valid    = beat_valid & beat_control & ~page_open & known_opcode;
  assign cmd_data     = beat_data[63:0];

  assign beat_done = control_drop
                   | (cmd_valid & cmd_done)
                   | (group_taken & ~overflow & last_part);

  always_ff @(posedge clk) begin
    if (rst) begin
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= control_drop | (group_taken & overflow);
    end
  end

endmodule

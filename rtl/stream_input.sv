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

  // BEAT REGISTER
  // The probe core hashes grp_value in the cycle it arrives, so grp_value is
  // the register of the current part itself. With two parts a beat loads both
  // and the second moves down when the first group is taken (LANES is 2 to 4).
  logic [255:0]         load_data;
  logic [PADDED*64-1:0] load_row;
  logic [LANES*64-1:0]  first_part;
  logic                 advance;
  logic                 beat_valid_next;
  logic [3:0]           beat_slots_next;
  logic                 beat_control_next;
  logic                 beat_last_next;

  assign load_data = skid_valid ? skid_data : port_data;
  assign load_row  = (PADDED*64)'(load_data);

  always_ff @(posedge beat_clk) begin
    beat_slots   <= beat_slots_next;
    beat_control <= beat_control_next;
    beat_last    <= beat_last_next;
  end

  if (PARTS == 1) begin : gen_whole
    always_ff @(posedge beat_clk) begin
      first_part <= load_row[LANES*64-1:0];
    end
  end else begin : gen_halves
    logic                row_clk;
    logic [LANES*64-1:0] second_part;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (beat_load | advance),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge beat_clk) begin
      second_part <= load_row[LANES*64 +: LANES*64];
    end

    // A load and a move never meet, because a beat is done only at its last part.
    // While a data beat waits on an earlier part the only event is a move, so the
    // select comes from registers and the handshake reaches the clock gate alone.
    logic move_pending;

    assign move_pending = beat_valid & ~beat_control & ~last_part;

    always_ff @(posedge row_clk) begin
      first_part <= move_pending ? second_part : load_row[LANES*64-1:0];
    end
  end

  assign beat_valid_next   = beat_free ? (skid_valid | take) : beat_valid;
  assign beat_slots_next   = ~beat_load ? beat_slots : skid_valid ? skid_slots : port_slots;
  assign beat_control_next = ~beat_load ? beat_control : skid_valid ? skid_control : s_axis_tuser[0];
  assign beat_last_next    = ~beat_load ? beat_last : skid_valid ? skid_last : s_axis_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= ~skid_valid_next & ~control_next & ~sweep_busy;
    end
  end

  // GROUP SELECT
  logic [PW-1:0]     part;
  logic              last_part;
  logic [LANES-1:0]  part_slots;
  logic [3:0]        part_count;
  logic [PW-1:0]     part_next;
  logic              last_part_next;
  logic [LANES-1:0]  part_slots_next;
  logic [3:0]        beat_count_next;

  function automatic logic [LANES-1:0] slots_of_part(input logic [3:0] slots, input logic [PW-1:0] index);
    logic [PADDED-1:0] padded;
    padded = PADDED'(slots);
    return padded[index*LANES +: LANES];
  endfunction

  assign grp_value       = first_part;
  assign last_part       = (part == PW'(PARTS - 1));
  assign part_slots      = slots_of_part(beat_slots, part);
  assign last_part_next  = (part_next == PW'(PARTS - 1));
  assign part_slots_next = slots_of_part(beat_slots_next, part_next);

  always_comb begin
    part_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      part_count = part_count + 4'(part_slots[lane]);
    end
    beat_count_next = '0;
    for (int slot = 0; slot < 4; slot++) begin
      beat_count_next = beat_count_next + 4'(beat_slots_next[slot]);
    end
  end

  // PAGE FRAMING
  // Every grp_ output is a register loaded with the value that the framing
  // state of the next cycle gives, so the page limit check, the slot check and
  // the lane select all sit in front of these registers.
  logic        page_open;
  logic [10:0] page_count;
  logic        in_slot;
  logic        overflow;
  logic        group_taken;
  logic [10:0] count_next;
  logic [3:0]  room;            // bit k: exactly k more values fit in the page
  logic [3:0]  room_reached;
  logic        page_open_next;
  logic [10:0] page_count_next;
  logic [3:0]  room_next;
  logic        in_slot_next;
  logic [1:0]  slot_busy_next;
  logic [PW-1:0] part_step;
  logic        beat_fits_next;
  logic        overflow_next;

  assign grp_bypass  = chunk_plain;
  assign grp_slot    = in_slot;
  assign group_taken = grp_valid & grp_ready;
  assign page_start  = group_taken & ~page_open;
  assign advance     = group_taken & ~overflow & ~last_part;
  assign count_next  = page_count + 11'(part_count);
  assign part_step   = last_part ? '0 : part + 1'b1;

  // The page count is compared with each sum that the part can make, so the
  // room flags do not wait for the addition.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room_reached[k] = 1'b0;
      for (int values = 0; values <= LANES; values++) begin
        if (part_count == 4'(values) && page_count == 11'(1024 - k - values)) begin
          room_reached[k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    page_open_next  = page_open;
    page_count_next = page_count;
    room_next       = room;
    in_slot_next    = in_slot;
    part_next       = part;
    if (group_taken) begin
      if (grp_last) begin
        page_open_next  = 1'b0;
        page_count_next = '0;
        room_next       = '0;
        in_slot_next    = ~in_slot;
      end else begin
        page_open_next  = 1'b1;
        page_count_next = count_next;
        room_next       = room_reached;
      end
      if (!overflow) begin
        part_next = part_step;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      slot_busy_next[slot] = slot_busy[slot];
      if (page_start && in_slot == slot[0]) begin
        slot_busy_next[slot] = 1'b1;
      end else if (slot_release[slot]) begin
        slot_busy_next[slot] = 1'b0;
      end
    end
  end

  // The whole beat moves to the next page, so the limit is checked before its
  // first group.
  assign beat_fits_next = ~((room_next[0] & beat_count_next >= 4'd1) | (room_next[1] & beat_count_next >= 4'd2)
                          | (room_next[2] & beat_count_next >= 4'd3) | (room_next[3] & beat_count_next >= 4'd4));
  assign overflow_next  = page_open_next & (part_next == '0) & ~beat_fits_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      page_open  <= 1'b0;
      page_count <= '0;
      room       <= '0;
      in_slot    <= 1'b0;
      part       <= '0;
      slot_busy  <= '0;
      overflow   <= 1'b0;
      grp_valid  <= 1'b0;
    end else begin
      page_open  <= page_open_next;
      page_count <= page_count_next;
      room       <= room_next;
      in_slot    <= in_slot_next;
      part       <= part_next;
      slot_busy  <= slot_busy_next;
      overflow   <= overflow_next;
      grp_valid  <= beat_valid_next & ~beat_control_next & (page_open_next | ~slot_busy_next[in_slot_next]);
    end
  end

  always_ff @(posedge clk) begin
    grp_lane_valid <= overflow_next ? '0 : part_slots_next;
    grp_last       <= overflow_next | (beat_last_next & last_part_next);
  end

  // CONTROL DECODE
  logic [7:0] opcode;
  logic       known_opcode;
  logic       control_drop;

  assign opcode       = first_part[7:0];
  assign known_opcode = (opcode == 8'h01) | (opcode == 8'h02) | (opcode == 8'h03);
  assign control_drop = beat_valid & beat_control & (page_open | ~known_opcode);
  assign cmd_valid    = beat_valid & beat_control & ~page_open & known_opcode;
  assign cmd_data     = first_part[63:0];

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

// Group stages after the window and the four-way compare with in-flight inserts merged in.
module probe_compare #(
  parameter int LANES = 4,
  parameter int ENTRIES = 6 * LANES
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [3:0]                        generation,

  input  logic                              exit_now,
  input  logic                              exit_slot,
  input  logic                              exit_prompt,
  input  logic [1:0][LANES-1:0][63:0]       slot_value,
  input  logic [1:0][LANES-1:0]             slot_lane_valid,
  input  logic [1:0][LANES-1:0][2:0]        slot_bank,
  input  logic [1:0][LANES-1:0][7:0]        slot_bucket,
  input  logic [1:0]                        slot_last,
  input  logic [1:0]                        slot_bypass,

  input  logic [1:0][LANES-1:0][255:0]      lane_key,
  input  logic [1:0][LANES-1:0][63:0]       lane_index,
  input  logic [1:0][LANES-1:0][3:0]        lane_live,

  input  logic [ENTRIES-1:0]                entry_pending,
  input  logic [ENTRIES-1:0][2:0]           entry_bank,
  input  logic [ENTRIES-1:0][7:0]           entry_bucket,
  input  logic [ENTRIES-1:0][1:0]           entry_way,
  input  logic [ENTRIES-1:0][63:0]          entry_key,
  input  logic [ENTRIES-1:0][10:0]          entry_index,
  input  logic [ENTRIES/LANES-1:0]          entry_load,       // forwarding place written at the next edge

  output logic                              cmp_valid,
  output logic                              cmp_prompt,
  output logic                              cmp_last,
  output logic                              cmp_bypass,
  output logic [LANES-1:0]                  cmp_lane_valid,
  output logic [LANES-1:0][63:0]            cmp_value,
  output logic [LANES-1:0][2:0]             cmp_bank,
  output logic [LANES-1:0][7:0]             cmp_bucket,
  output logic [LANES-1:0][255:0]           cmp_key,          // bucket word, live ways only
  output logic [LANES-1:0][63:0]            cmp_index,
  output logic [LANES-1:0][3:0]             cmp_live,
  output logic [LANES-1:0][3:0][3:0]        cmp_read_equal,   // live table way, 16-bit part equal to the value
  output logic [LANES-1:0][3:0][3:0]        cmp_forward_equal,
  output logic [LANES-1:0][LANES-1:0]       cmp_same_value,
  output logic [LANES-1:0][LANES-1:0]       cmp_same_bucket,
  output logic                              cmp_prev_valid,
  output logic [LANES-1:0][LANES-1:0]       cmp_prev_same_value,
  output logic [LANES-1:0][LANES-1:0]       cmp_prev_same_bucket,
  output logic                              stages_busy
);

  // GROUP STAGES
  logic                         stage_valid [4];
  logic                         stage_prompt [4];
  logic                         stage_slot [4];
  logic                         stage_last [4];
  logic                         stage_bypass [4];
  logic [LANES-1:0]             stage_lane_valid [4];
  logic [LANES-1:0][63:0]       stage_value [4];
  logic [LANES-1:0][2:0]        stage_bank [4];
  logic [LANES-1:0][7:0]        stage_bucket [4];

  logic [LANES-1:0][LANES-1:0]  same_value_next;
  logic [LANES-1:0][LANES-1:0]  same_bucket_next;
  logic [LANES-1:0][LANES-1:0]  prev_same_value_next;
  logic [LANES-1:0][LANES-1:0]  prev_same_bucket_next;
  logic [LANES-1:0][LANES-1:0]  same_value_q [3];
  logic [LANES-1:0][LANES-1:0]  same_bucket_q [3];
  logic [LANES-1:0][LANES-1:0]  prev_same_value_q [3];
  logic [LANES-1:0][LANES-1:0]  prev_same_bucket_q [3];
  logic                         prev_valid_q [3];

  logic [LANES-1:0]             active_first;
  logic [LANES-1:0]             active_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '{default: 1'b0};
    end else begin
      stage_valid[0] <= exit_now;
      for (int k = 1; k < 4; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_prompt[0] <= exit_prompt;
    stage_slot[0] <= exit_slot;
    stage_last[0] <= slot_last[exit_slot];
    stage_bypass[0] <= slot_bypass[exit_slot];
    stage_lane_valid[0] <= slot_lane_valid[exit_slot];
    stage_value[0] <= slot_value[exit_slot];
    stage_bank[0] <= slot_bank[exit_slot];
    stage_bucket[0] <= slot_bucket[exit_slot];
    for (int k = 1; k < 4; k++) begin
      stage_prompt[k] <= stage_prompt[k-1];
      stage_slot[k] <= stage_slot[k-1];
      stage_last[k] <= stage_last[k-1];
      stage_bypass[k] <= stage_bypass[k-1];
      stage_lane_valid[k] <= stage_lane_valid[k-1];
      stage_value[k] <= stage_value[k-1];
      stage_bank[k] <= stage_bank[k-1];
      stage_bucket[k] <= stage_bucket[k-1];
    end
  end

  // LANE RELATIONS
  // The second stage holds the group ahead when it left the window one edge
  // earlier, which is the group that allocates one cycle before this one.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      active_first[i] = stage_lane_valid[0][i] && !stage_bypass[0];
      active_second[i] = stage_valid[1] && stage_lane_valid[1][i] && !stage_bypass[1];
    end
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        same_value_next[i][j] = active_first[i] && active_first[j]
                                && stage_value[0][i] == stage_value[0][j];
        same_bucket_next[i][j] = active_first[i] && active_first[j]
                                 && stage_bank[0][i] == stage_bank[0][j]
                                 && stage_bucket[0][i] == stage_bucket[0][j];
        prev_same_value_next[i][j] = active_first[i] && active_second[j]
                                     && stage_value[0][i] == stage_value[1][j];
        prev_same_bucket_next[i][j] = active_first[i] && active_second[j]
                                      && stage_bank[0][i] == stage_bank[1][j]
                                      && stage_bucket[0][i] == stage_bucket[1][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    same_value_q[0] <= same_value_next;
    same_bucket_q[0] <= same_bucket_next;
    prev_same_value_q[0] <= prev_same_value_next;
    prev_same_bucket_q[0] <= prev_same_bucket_next;
    prev_valid_q[0] <= stage_valid[1];
    for (int k = 1; k < 3; k++) begin
      same_value_q[k] <= same_value_q[k-1];
      same_bucket_q[k] <= same_bucket_q[k-1];
      prev_same_value_q[k] <= prev_same_value_q[k-1];
      prev_same_bucket_q[k] <= prev_same_bucket_q[k-1];
      prev_valid_q[k] <= prev_valid_q[k-1];
    end
  end

  // FORWARDING MATCH
  // Bucket equality with the forwarding entries is taken one stage early, against
  // the entries as they will be after the next edge.
  logic [LANES-1:0][ENTRIES-1:0] bucket_match_next;
  logic [LANES-1:0][ENTRIES-1:0] bucket_match_q;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_load[e / LANES]) begin
          bucket_match_next[i][e] = cmp_bank[e % LANES] == stage_bank[2][i]
                                    && cmp_bucket[e % LANES] == stage_bucket[2][i];
        end else begin
          bucket_match_next[i][e] = entry_bank[e] == stage_bank[2][i]
                                    && entry_bucket[e] == stage_bucket[2][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bucket_match_q <= bucket_match_next;
  end

  // COMPARE
  // Forwarded inserts only take ways that were free in this group's read, so the
  // table ways and the forwarded ways are compared apart and merged after. Only
  // 16-bit parts are compared here, and the allocator joins them.
  logic [LANES-1:0][255:0]       read_key;
  logic [LANES-1:0][63:0]        read_index;
  logic [LANES-1:0][255:0]       forward_key;
  logic [LANES-1:0][63:0]        forward_index;
  logic [LANES-1:0][3:0]         forward_way;
  logic [LANES-1:0][ENTRIES-1:0] forward;
  logic [LANES-1:0][3:0]         live;
  logic [LANES-1:0][3:0][3:0]    read_equal;
  logic [LANES-1:0][3:0][3:0]    forward_equal;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      // stale ways cleared before in-flight inserts are merged in
      for (int w = 0; w < 4; w++) begin
        if (lane_live[stage_slot[3]][i][w]) begin
          read_key[i][64*w +: 64] = lane_key[stage_slot[3]][i][64*w +: 64];
          read_index[i][16*w +: 16] = lane_index[stage_slot[3]][i][16*w +: 16];
        end else begin
          read_key[i][64*w +: 64] = '0;
          read_index[i][16*w +: 16] = '0;
        end
      end
      forward_key[i] = '0;
      forward_index[i] = '0;
      forward_way[i] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        forward[i][e] = bucket_match_q[i][e] && entry_pending[e];
        for (int w = 0; w < 4; w++) begin
          if (forward[i][e] && entry_way[e] == 2'(w)) begin
            forward_way[i][w] = 1'b1;
            forward_key[i][64*w +: 64] = forward_key[i][64*w +: 64] | entry_key[e];
            forward_index[i][16*w +: 16] = forward_index[i][16*w +: 16]
                                           | {1'b1, generation, entry_index[e]};
          end
        end
      end

      for (int w = 0; w < 4; w++) begin
        live[i][w] = lane_live[stage_slot[3]][i][w] || forward_way[i][w];
        for (int part = 0; part < 4; part++) begin
          read_equal[i][w][part] = lane_live[stage_slot[3]][i][w]
                                   && lane_key[stage_slot[3]][i][64*w+16*part +: 16]
                                      == stage_value[3][i][16*part +: 16];
          forward_equal[i][w][part] = forward_way[i][w]
                                      && forward_key[i][64*w+16*part +: 16]
                                         == stage_value[3][i][16*part +: 16];
        end
      end
    end
  end

  assign stages_busy = stage_valid[0] || stage_valid[1] || stage_valid[2] || stage_valid[3] || cmp_valid;

  // COMPARE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    cmp_prompt <= stage_prompt[3];
    cmp_last <= stage_last[3];
    cmp_bypass <= stage_bypass[3];
    cmp_lane_valid <= stage_lane_valid[3];
    cmp_value <= stage_value[3];
    cmp_bank <= stage_bank[3];
    cmp_bucket <= stage_bucket[3];
    for (int i = 0; i < LANES; i++) begin
      cmp_key[i] <= read_key[i] | forward_key[i];
      cmp_index[i] <= read_index[i] | forward_index[i];
    end
    cmp_live <= live;
    cmp_read_equal <= read_equal;
    cmp_forward_equal <= forward_equal;
    cmp_same_value <= same_value_q[2];
    cmp_same_bucket <= same_bucket_q[2];
    cmp_prev_valid <= prev_valid_q[2];
    cmp_prev_same_value <= prev_same_value_q[2];
    cmp_prev_same_bucket <= prev_same_bucket_q[2];
  end

endmodule

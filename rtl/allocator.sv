// Numbering of new values, free-way choice, overflow causes and merged bucket writes.
module allocator #(
  parameter int LANES = 4,
  parameter int RING = 6,
  parameter int ENTRIES = RING * LANES
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [3:0]                        generation,
  input  logic [11:0]                       entry_limit,
  input  logic                              insert_enable,
  input  logic                              count_load,
  input  logic [11:0]                       count_value,
  input  logic                              table_clear,

  input  logic                              cmp_valid,
  input  logic                              cmp_prompt,
  input  logic                              cmp_last,
  input  logic                              cmp_bypass,
  input  logic [LANES-1:0]                  cmp_lane_valid,
  input  logic [LANES-1:0][63:0]            cmp_value,
  input  logic [LANES-1:0][2:0]             cmp_bank,
  input  logic [LANES-1:0][7:0]             cmp_bucket,
  input  logic [LANES-1:0][255:0]           cmp_key,
  input  logic [LANES-1:0][63:0]            cmp_index,
  input  logic [LANES-1:0][3:0]             cmp_live,
  input  logic [LANES-1:0][3:0][3:0]        cmp_read_equal,
  input  logic [LANES-1:0][3:0][3:0]        cmp_forward_equal,
  input  logic [LANES-1:0][LANES-1:0]       cmp_same_value,
  input  logic [LANES-1:0][LANES-1:0]       cmp_same_bucket,
  input  logic                              cmp_prev_valid,
  input  logic [LANES-1:0][LANES-1:0]       cmp_prev_same_value,
  input  logic [LANES-1:0][LANES-1:0]       cmp_prev_same_bucket,

  input  logic [1:0][LANES-1:0]             write_grant,
  output logic [1:0][LANES-1:0]             write_pending,
  output logic [1:0][LANES-1:0][2:0]        write_bank,
  output logic [1:0][LANES-1:0][7:0]        write_bucket,
  output logic [1:0][LANES-1:0][255:0]      write_key,
  output logic [1:0][LANES-1:0][63:0]       write_index,
  output logic                              write_older,

  output logic [ENTRIES-1:0]                entry_pending,   // insert not yet in the words read by the compare
  output logic [ENTRIES-1:0][2:0]           entry_bank,
  output logic [ENTRIES-1:0][7:0]           entry_bucket,
  output logic [ENTRIES-1:0][1:0]           entry_way,
  output logic [ENTRIES-1:0][63:0]          entry_key,
  output logic [ENTRIES-1:0][10:0]          entry_index,
  output logic [RING-1:0]                   entry_load,
  output logic                              merge_busy,
  output logic                              write_load_select,
  output logic [LANES-1:0][2:0]             write_load_bank,
  output logic [LANES-1:0][7:0]             write_load_bucket,

  output logic                              res_valid,
  output logic [LANES-1:0][10:0]            res_index,
  output logic [LANES-1:0]                  res_lane_valid,
  output logic                              res_last,
  output logic [1:0]                        res_fail,
  output logic [2:0]                        res_new,
  output logic [11:0]                       res_count,
  output logic                              res_prompt,
  output logic [LANES-1:0]                  heap_we,
  output logic [LANES-1:0][10:0]            heap_index,
  output logic [LANES-1:0][63:0]            heap_value
);

  logic [11:0]               count_q;
  logic                      failed_q;
  localparam int RW = $clog2(RING);

  logic [RW-1:0]             alloc_position;   // forwarding entries of the next group
  logic                      write_select;     // write register of the next group
  logic                      alloc_valid_q;
  logic [1:0][RW-1:0]        write_position;
  logic [ENTRIES-1:0][1:0]   entry_writer;     // lane whose bucket write carries the entry

  // PREVIOUS GROUP
  // The group allocated in the last cycle was not yet among the forwarding
  // entries when this group was compared.
  logic                      prev_ok;

  assign prev_ok = cmp_prev_valid && alloc_valid_q;

  // LOOKUP RESULT
  logic [LANES-1:0][3:0]     hit;
  logic [LANES-1:0]          found;
  logic [LANES-1:0]          active;
  logic [LANES-1:0]          first;
  logic [LANES-1:0]          prev_same;
  logic [LANES-1:0][10:0]    prev_same_index;
  logic [LANES-1:0][2:0]     prev_taken;
  logic [LANES-1:0]          is_new;

  // A way holds the value when the four 16-bit parts of its table key, or of
  // its forwarded key, all match.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int w = 0; w < 4; w++) begin
        hit[i][w] = &cmp_read_equal[i][w] || &cmp_forward_equal[i][w];
      end
      found[i] = |hit[i];
    end
  end

  // A value that the previous group also holds takes the index that group gave
  // it, whatever the outcome there, so only the previous group's inserts into
  // the same bucket feed the choice below. They took the lowest free ways.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      active[i] = cmp_valid && cmp_lane_valid[i] && !cmp_bypass;
      first[i] = active[i];
      for (int j = 0; j < i; j++) begin
        if (cmp_same_value[i][j]) begin
          first[i] = 1'b0;
        end
      end

      prev_same[i] = 1'b0;
      prev_same_index[i] = '0;
      prev_taken[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (prev_ok && cmp_prev_same_value[i][j]) begin
          prev_same[i] = 1'b1;
          prev_same_index[i] = prev_same_index[i] | res_index[j];
        end
        if (prev_ok && heap_we[j] && cmp_prev_same_bucket[i][j]) begin
          prev_taken[i] = prev_taken[i] + 3'd1;
        end
      end

      is_new[i] = first[i] && !found[i] && !prev_same[i]
                  && insert_enable && !failed_q && !count_load;
    end
  end

  // NUMBERING, FREE WAY AND OVERFLOW
  logic [12:0]               room;
  logic [LANES:0]            room_at_least;
  logic [LANES:0][11:0]      count_plus;
  logic [LANES-1:0][2:0]     new_before;
  logic [LANES-1:0][2:0]     rank;
  logic [LANES-1:0][2:0]     free_ways;
  logic [LANES-1:0][2:0]     zero_seen;
  logic [LANES-1:0][1:0]     way;
  logic [LANES-1:0]          bucket_full;
  logic [LANES-1:0]          limit_fail;
  logic [LANES-1:0]          fail;
  logic [LANES-1:0]          fail_before;
  logic [LANES-1:0]          insert;
  logic [LANES-1:0][11:0]    new_index;
  logic [1:0]                fail_cause;
  logic [2:0]                added;

  always_comb begin
    room = {1'b0, entry_limit} - {1'b0, count_q};
    for (int m = 0; m <= LANES; m++) begin
      room_at_least[m] = !room[12] && room[11:0] >= 12'(m);
      count_plus[m] = count_q + 12'(m);
    end

    for (int i = 0; i < LANES; i++) begin
      new_before[i] = '0;
      rank[i] = prev_taken[i];
      for (int j = 0; j < i; j++) begin
        if (is_new[j]) begin
          new_before[i] = new_before[i] + 3'd1;
          if (cmp_same_bucket[i][j]) begin
            rank[i] = rank[i] + 3'd1;
          end
        end
      end

      free_ways[i] = '0;
      zero_seen[i] = '0;
      way[i] = '0;
      for (int w = 0; w < 4; w++) begin
        if (!cmp_live[i][w]) begin
          if (zero_seen[i] == rank[i]) begin
            way[i] = 2'(w);
          end
          zero_seen[i] = zero_seen[i] + 3'd1;
          free_ways[i] = free_ways[i] + 3'd1;
        end
      end

      bucket_full[i] = free_ways[i] <= rank[i];
      limit_fail[i] = 1'b1;
      for (int m = 1; m <= LANES; m++) begin
        if (new_before[i] == 3'(m - 1)) begin
          limit_fail[i] = !room_at_least[m];
        end
      end
      fail[i] = is_new[i] && (bucket_full[i] || limit_fail[i]);
      new_index[i] = count_plus[new_before[i]];
    end

    fail_cause = 2'd0;
    added = '0;
    for (int i = 0; i < LANES; i++) begin
      fail_before[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (fail[j]) begin
          fail_before[i] = 1'b1;
        end
      end
      insert[i] = is_new[i] && !fail[i] && !fail_before[i];
      if (fail[i] && !fail_before[i]) begin
        fail_cause = limit_fail[i] ? 2'd2 : 2'd1;
      end
      if (insert[i]) begin
        added = added + 3'd1;
      end
    end
  end

  // LANE INDICES
  // A repeat within the group takes the index of its first lane. The insert
  // decision arrives last, so it only clears the index of a value not added.
  // A found value takes the index of its way in the merged bucket word.
  logic [LANES-1:0][10:0]    found_index;
  logic [LANES-1:0][10:0]    own_index;
  logic [LANES-1:0][10:0]    lane_index;
  logic [LANES-1:0]          dropped;
  logic [LANES-1:0]          source_dropped;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      found_index[i] = '0;
      for (int w = 0; w < 4; w++) begin
        if (hit[i][w]) begin
          found_index[i] = found_index[i] | cmp_index[i][16*w +: 11];
        end
      end
      own_index[i] = '0;
      if (found[i]) begin
        own_index[i] = own_index[i] | found_index[i];
      end
      if (prev_same[i]) begin
        own_index[i] = own_index[i] | prev_same_index[i];
      end
      if (is_new[i]) begin
        own_index[i] = own_index[i] | new_index[i][10:0];
      end
      dropped[i] = is_new[i] && !insert[i];
    end
    for (int i = 0; i < LANES; i++) begin
      lane_index[i] = active[i] ? own_index[i] : 11'd0;
      source_dropped[i] = dropped[i];
      for (int j = LANES - 1; j >= 0; j--) begin
        if (j < i && cmp_same_value[i][j]) begin
          lane_index[i] = own_index[j];
          source_dropped[i] = dropped[j];
        end
      end
      if (source_dropped[i]) begin
        lane_index[i] = '0;
      end
    end
  end

  // BUCKET WRITES
  // Lanes of one bucket share one word, and the lowest of them writes it.
  logic [LANES-1:0][1:0]     writer;
  logic [LANES-1:0]          write_enable;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      writer[i] = 2'(i);
      for (int j = i - 1; j >= 0; j--) begin
        if (cmp_same_bucket[i][j]) begin
          writer[i] = 2'(j);
        end
      end
      write_enable[i] = insert[i];
      for (int j = 0; j < LANES; j++) begin
        if (insert[j] && cmp_same_bucket[i][j]) begin
          write_enable[i] = 1'b1;
        end
      end
      write_enable[i] = write_enable[i] && writer[i] == 2'(i);
    end
  end

  // COUNT AND FAILURE STATE
  logic [11:0] count_next;

  always_comb begin
    if (count_load) begin
      count_next = count_value;
    end else begin
      count_next = count_plus[added];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      failed_q <= 1'b0;
      alloc_position <= '0;
      write_select <= 1'b0;
      alloc_valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (count_load) begin
        failed_q <= 1'b0;
      end else if (fail_cause != 2'd0) begin
        failed_q <= 1'b1;
      end
      alloc_valid_q <= cmp_valid;
      if (cmp_valid) begin
        alloc_position <= (alloc_position == RW'(RING - 1)) ? '0 : alloc_position + RW'(1);
        write_select <= !write_select;
      end
    end
  end

  // WORD MERGE
  // The bucket words are completed one cycle after the numbering: the inserts of
  // this group and of the group allocated just before it are placed into the
  // compared word, which then goes to a write register.
  logic                            merge_valid;
  logic                            merge_select;
  logic                            merge_prev;
  logic [RW-1:0]                   merge_position;
  logic [LANES-1:0][255:0]         merge_key;
  logic [LANES-1:0][63:0]          merge_index;
  logic [LANES-1:0][2:0]           merge_bank;
  logic [LANES-1:0][7:0]           merge_bucket;
  logic [LANES-1:0]                merge_enable;
  logic [LANES-1:0][LANES-1:0]     merge_same_bucket;
  logic [LANES-1:0][LANES-1:0]     merge_prev_same_bucket;
  logic [LANES-1:0]                merge_insert;
  logic [LANES-1:0][1:0]           merge_way;
  logic [LANES-1:0][63:0]          merge_value;
  logic [LANES-1:0][10:0]          merge_new_index;
  logic [3:0]                      merge_generation;
  logic [LANES-1:0]                prior_insert;
  logic [LANES-1:0][1:0]           prior_way;
  logic [LANES-1:0][63:0]          prior_value;
  logic [LANES-1:0][10:0]          prior_new_index;
  logic [3:0]                      prior_generation;
  logic                            merge_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= cmp_valid;
    end
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (cmp_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_select <= write_select;
    merge_prev <= prev_ok;
    merge_position <= alloc_position;
    merge_key <= cmp_key;
    merge_index <= cmp_index;
    merge_bank <= cmp_bank;
    merge_bucket <= cmp_bucket;
    merge_enable <= write_enable;
    merge_same_bucket <= cmp_same_bucket;
    merge_prev_same_bucket <= cmp_prev_same_bucket;
    merge_insert <= insert;
    merge_way <= way;
    merge_value <= cmp_value;
    for (int i = 0; i < LANES; i++) begin
      merge_new_index[i] <= new_index[i][10:0];
    end
    merge_generation <= generation;
    prior_insert <= merge_insert;
    prior_way <= merge_way;
    prior_value <= merge_value;
    prior_new_index <= merge_new_index;
    prior_generation <= merge_generation;
  end

  logic [LANES-1:0][255:0]   word_key;
  logic [LANES-1:0][63:0]    word_index;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int w = 0; w < 4; w++) begin
        word_key[i][64*w +: 64] = merge_key[i][64*w +: 64];
        word_index[i][16*w +: 16] = merge_index[i][16*w +: 16];
        for (int j = 0; j < LANES; j++) begin
          if (merge_prev && prior_insert[j] && merge_prev_same_bucket[i][j]
              && prior_way[j] == 2'(w)) begin
            word_key[i][64*w +: 64] = word_key[i][64*w +: 64] | prior_value[j];
            word_index[i][16*w +: 16] = word_index[i][16*w +: 16]
                                        | {1'b1, prior_generation, prior_new_index[j]};
          end
          if (merge_insert[j] && (j == i || merge_same_bucket[i][j])
              && merge_way[j] == 2'(w)) begin
            word_key[i][64*w +: 64] = word_key[i][64*w +: 64] | merge_value[j];
            word_index[i][16*w +: 16] = word_index[i][16*w +: 16]
                                        | {1'b1, merge_generation, merge_new_index[j]};
          end
        end
      end
    end
  end

  assign merge_busy = merge_valid;
  assign write_load_select = merge_select;
  assign write_load_bank = merge_bank;
  assign write_load_bucket = merge_bucket;

  // WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= '0;
      write_older <= 1'b0;
    end else begin
      if (merge_valid) begin
        write_older <= !merge_select;
      end
      for (int r = 0; r < 2; r++) begin
        if (merge_valid && merge_select == r[0]) begin
          write_pending[r] <= merge_enable;
        end else begin
          write_pending[r] <= write_pending[r] & ~write_grant[r];
        end
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : gen_write
    logic write_clk;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (merge_valid && merge_select == r[0]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    logic [RW-1:0]            position_q;
    logic [LANES-1:0][2:0]    bank_q;
    logic [LANES-1:0][7:0]    bucket_q;
    logic [LANES-1:0][255:0]  key_q;
    logic [LANES-1:0][63:0]   index_q;

    always_ff @(posedge write_clk) begin
      position_q <= merge_position;
      bank_q <= merge_bank;
      bucket_q <= merge_bucket;
      key_q <= word_key;
      index_q <= word_index;
    end

    assign write_position[r] = position_q;
    assign write_bank[r] = bank_q;
    assign write_bucket[r] = bucket_q;
    assign write_key[r] = key_q;
    assign write_index[r] = index_q;
  end

  // FORWARDING ENTRIES
  // An insert written at edge w is in every read issued after w. The compare
  // runs three edges after the exit edge of its group, so the insert is in this
  // group's words once it has been written for at least four edges, and its
  // entry stops forwarding then.
  localparam logic [2:0] VISIBLE_AGE = 3'd4;

  logic [ENTRIES-1:0]      entry_landed;
  logic [ENTRIES-1:0]      entry_written;
  logic [ENTRIES-1:0][2:0] entry_age;

  always_comb begin
    entry_landed = '0;
    for (int r = 0; r < 2; r++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (write_grant[r][lane]
              && write_position[r] == RW'(e / LANES)
              && entry_writer[e] == 2'(lane)) begin
            entry_landed[e] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || table_clear) begin
      entry_pending <= '0;
      entry_written <= '0;
      entry_age <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (cmp_valid && alloc_position == RW'(e / LANES)) begin
          entry_pending[e] <= insert[e % LANES];
          entry_written[e] <= 1'b0;
          entry_age[e] <= '0;
        end else if (entry_landed[e]) begin
          entry_written[e] <= 1'b1;
          entry_age[e] <= '0;
        end else if (entry_written[e] && entry_age[e] != 3'd7) begin
          entry_age[e] <= entry_age[e] + 3'd1;
          if (entry_age[e] + 3'd1 >= VISIBLE_AGE) begin
            entry_pending[e] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar p = 0; p < RING; p++) begin : gen_place
    logic place_clk;

    assign entry_load[p] = cmp_valid && alloc_position == RW'(p);

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (entry_load[p]),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    logic [LANES-1:0][1:0]   writer_q;
    logic [LANES-1:0][2:0]   bank_q;
    logic [LANES-1:0][7:0]   bucket_q;
    logic [LANES-1:0][1:0]   way_q;
    logic [LANES-1:0][63:0]  key_q;
    logic [LANES-1:0][10:0]  index_q;

    always_ff @(posedge place_clk) begin
      writer_q <= writer;
      bank_q <= cmp_bank;
      bucket_q <= cmp_bucket;
      way_q <= way;
      key_q <= cmp_value;
      for (int i = 0; i < LANES; i++) begin
        index_q[i] <= new_index[i][10:0];
      end
    end

    for (genvar i = 0; i < LANES; i++) begin : gen_entry
      assign entry_writer[p * LANES + i] = writer_q[i];
      assign entry_bank[p * LANES + i] = bank_q[i];
      assign entry_bucket[p * LANES + i] = bucket_q[i];
      assign entry_way[p * LANES + i] = way_q[i];
      assign entry_key[p * LANES + i] = key_q[i];
      assign entry_index[p * LANES + i] = index_q[i];
    end
  end

  // RESULTS AND HEAP WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      heap_we <= '0;
    end else begin
      res_valid <= cmp_valid;
      heap_we <= insert;
    end
  end

  always_ff @(posedge clk) begin
    res_index <= lane_index;
    res_lane_valid <= cmp_lane_valid;
    res_last <= cmp_last;
    res_fail <= fail_cause;
    res_new <= added;
    res_count <= count_next;
    res_prompt <= cmp_prompt;
  end

  // The merge registers hold the lane values and new indices whenever heap_we
  // is set, so they also drive the heap.
  assign heap_index = merge_new_index;
  assign heap_value = merge_value;

  // WRITE REGISTER REUSE
  // The arbiter holds exits so that a write register is empty before reuse.
  always_ff @(posedge clk) begin
    if (!rst && merge_valid) begin
      assert ((write_pending[merge_select] & ~write_grant[merge_select]) == '0);
    end
  end

endmodule

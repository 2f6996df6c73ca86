// Two-group probe window and the per-bank choice of one access a cycle.
module bank_arbiter #(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            accept_hold,

  input  logic                            grp_valid,
  output logic                            grp_ready,
  input  logic [LANES-1:0][63:0]          grp_value,
  input  logic [LANES-1:0]                grp_lane_valid,
  input  logic                            grp_last,
  input  logic                            grp_bypass,
  input  logic [LANES-1:0][2:0]           grp_bank,
  input  logic [LANES-1:0][7:0]           grp_bucket,

  input  logic [1:0][LANES-1:0]           write_pending,
  input  logic [1:0][LANES-1:0][2:0]      write_bank,
  input  logic [1:0][LANES-1:0][7:0]      write_bucket,
  input  logic                            write_older,    // write register allocated first
  input  logic                            write_load,     // a write register loads at the next edge
  input  logic                            write_load_select,
  input  logic [LANES-1:0][2:0]           write_load_bank,
  input  logic [LANES-1:0][7:0]           write_load_bucket,
  output logic [1:0][LANES-1:0]           write_grant,

  output logic [7:0]                      bank_ce,
  output logic [7:0]                      bank_we,
  output logic [7:0][7:0]                 bank_addr,
  output logic [7:0][2*LANES-1:0]         bank_write_select,
  output logic [7:0][2*LANES-1:0]         bank_land,      // window slot s, lane i at bit s*LANES+i

  output logic [1:0][LANES-1:0][63:0]     slot_value,
  output logic [1:0][LANES-1:0]           slot_lane_valid,
  output logic [1:0][LANES-1:0][2:0]      slot_bank,
  output logic [1:0][LANES-1:0][7:0]      slot_bucket,
  output logic [1:0]                      slot_last,
  output logic [1:0]                      slot_bypass,

  output logic                            exit_now,
  output logic                            exit_slot,
  output logic                            exit_prompt,
  output logic                            window_busy
);

  // Write-back timing seen from the arbitration cycle of an exit: the group's
  // write register is loaded 7 edges later and its first write can be issued
  // one edge after that.
  localparam logic [4:0] WRITE_LOAD_DELAY = 5'd7;

  logic [1:0]             slot_valid;
  logic [1:0][LANES-1:0]  slot_served;
  logic [1:0]             slot_waited;
  logic                   oldest;

  logic [1:0][LANES-1:0]  slot_active;
  logic [1:0][LANES-1:0]  need;
  logic [1:0][LANES-1:0]  read_grant;
  logic [1:0][LANES-1:0]  unserve;
  logic [1:0][LANES-1:0]  served_next;
  logic [1:0]             complete;

  localparam int WINDOW_LANES = 2 * LANES;
  localparam int SOURCES = 2 * LANES;

  logic [WINDOW_LANES-1:0][WINDOW_LANES-1:0] same_bank_q;
  logic [WINDOW_LANES-1:0][WINDOW_LANES-1:0] same_bucket_q;
  logic [WINDOW_LANES-1:0][SOURCES-1:0]      source_same_bank_q;
  logic [WINDOW_LANES-1:0][SOURCES-1:0]      source_same_bucket_q;

  logic [7:0][4:0]        bank_horizon;   // edges until the last possible write of each bank
  logic [1:0][7:0][4:0]   group_horizon;  // per bank, last possible write of the last two groups, by exit parity
  logic [1:0][7:0][2:0]   slot_writes;    // distinct buckets of each bank in a slot's group
  logic                   exit_parity;

  logic [LANES-1:0]       first_of_bucket;
  logic [7:0][2:0]        bucket_count;
  logic [7:0][4:0]        horizon_after_exit;
  logic [7:0][4:0]        group_after_exit;
  logic [7:0]             bank_free;
  logic                   throttle_ok;

  logic                   accept;
  logic                   free_slot;
  logic [1:0]             valid_after_exit;

  logic                   move;
  logic                   move_slot;

  logic                         head_waited;
  logic [LANES-1:0][63:0]       head_value;
  logic [LANES-1:0]             head_lane_valid;
  logic [LANES-1:0][2:0]        head_bank;
  logic [LANES-1:0][7:0]        head_bucket;
  logic                         head_last;
  logic                         head_bypass;

  // REQUESTS
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < LANES; i++) begin
        slot_active[s][i] = slot_valid[s] && slot_lane_valid[s][i] && !slot_bypass[s];
        need[s][i] = slot_active[s][i] && !slot_served[s][i];
      end
    end
  end

  // BANK ARBITRATION
  // Lanes are numbered s*LANES+i over both slots, write sources r*LANES+i over both
  // write registers. Writes go first, older register then lower lane, and a bank
  // with a pending write serves no read. A read is granted unless a needing lane of
  // higher priority wants another bucket of the same bank, so lanes of one bucket
  // share the access. A pending write to a bucket that a window lane has already
  // read makes that lane read it again, so no group leaves the window holding a
  // word older than a write issued before its exit.
  logic [WINDOW_LANES-1:0]        lane_need;
  logic [WINDOW_LANES-1:0]        lane_active;
  logic [WINDOW_LANES-1:0]        lane_served;
  logic [WINDOW_LANES-1:0]        lane_old;
  logic [WINDOW_LANES-1:0][2:0]   lane_bank;
  logic [WINDOW_LANES-1:0][7:0]   lane_bucket;
  logic [WINDOW_LANES-1:0]        lane_grant;
  logic [WINDOW_LANES-1:0]        lane_write_block;
  logic [WINDOW_LANES-1:0]        lane_unserve;
  logic [SOURCES-1:0]             source_pending;
  logic [SOURCES-1:0]             source_older;
  logic [SOURCES-1:0][2:0]        source_bank;
  logic [SOURCES-1:0][7:0]        source_bucket;
  logic [SOURCES-1:0]             source_grant;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < LANES; i++) begin
        source_pending[r * LANES + i] = write_pending[r][i];
        source_older[r * LANES + i] = write_older == r[0];
        source_bank[r * LANES + i] = write_bank[r][i];
        source_bucket[r * LANES + i] = write_bucket[r][i];
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < LANES; i++) begin
        lane_need[s * LANES + i] = need[s][i];
        lane_active[s * LANES + i] = slot_active[s][i];
        lane_served[s * LANES + i] = slot_served[s][i];
        lane_old[s * LANES + i] = oldest == s[0];
        lane_bank[s * LANES + i] = slot_bank[s][i];
        lane_bucket[s * LANES + i] = slot_bucket[s][i];
      end
    end

    for (int k = 0; k < SOURCES; k++) begin
      source_grant[k] = source_pending[k];
      for (int m = 0; m < SOURCES; m++) begin
        if (m != k && source_pending[m] && source_bank[m] == source_bank[k]
            && ((source_older[m] && !source_older[k])
                || (source_older[m] == source_older[k] && m < k))) begin
          source_grant[k] = 1'b0;
        end
      end
    end

    for (int l = 0; l < WINDOW_LANES; l++) begin
      lane_write_block[l] = 1'b0;
      lane_unserve[l] = 1'b0;
      for (int k = 0; k < SOURCES; k++) begin
        if (source_pending[k] && source_same_bank_q[l][k]) begin
          lane_write_block[l] = 1'b1;
        end
        if (source_pending[k] && source_same_bucket_q[l][k] && lane_served[l] && lane_active[l]) begin
          lane_unserve[l] = 1'b1;
        end
      end

      lane_grant[l] = lane_need[l] && !lane_write_block[l];
      for (int m = 0; m < WINDOW_LANES; m++) begin
        if (m != l && lane_need[m] && same_bank_q[l][m] && !same_bucket_q[l][m]
            && ((lane_old[m] && !lane_old[l])
                || (lane_old[m] == lane_old[l] && m < l))) begin
          lane_grant[l] = 1'b0;
        end
      end
    end

    for (int b = 0; b < 8; b++) begin
      bank_we[b] = 1'b0;
      bank_ce[b] = 1'b0;
      bank_addr[b] = '0;
      for (int k = 0; k < SOURCES; k++) begin
        bank_write_select[b][k] = source_grant[k] && source_bank[k] == 3'(b);
        if (bank_write_select[b][k]) begin
          bank_we[b] = 1'b1;
          bank_ce[b] = 1'b1;
          bank_addr[b] = bank_addr[b] | source_bucket[k];
        end
      end
      for (int l = 0; l < WINDOW_LANES; l++) begin
        bank_land[b][l] = lane_grant[l] && lane_bank[l] == 3'(b);
        if (bank_land[b][l]) begin
          bank_ce[b] = 1'b1;
          bank_addr[b] = bank_addr[b] | lane_bucket[l];
        end
      end
    end

    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < LANES; i++) begin
        write_grant[r][i] = source_grant[r * LANES + i];
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < LANES; i++) begin
        read_grant[s][i] = lane_grant[s * LANES + i];
        unserve[s][i] = lane_unserve[s * LANES + i];
      end
    end
  end

  // LANE RELATIONS
  // Bank and bucket equality between window lanes and with the write sources, as
  // they stand after the edge. Both outcomes of a move are prepared from
  // registers, and the move only picks one of them.
  logic [WINDOW_LANES-1:0][WINDOW_LANES-1:0] same_bank_next;
  logic [WINDOW_LANES-1:0][WINDOW_LANES-1:0] same_bucket_next;
  logic [WINDOW_LANES-1:0][2:0]              entering_bank;
  logic [WINDOW_LANES-1:0][7:0]              entering_bucket;
  logic [WINDOW_LANES-1:0][2:0]              staying_bank;
  logic [WINDOW_LANES-1:0][7:0]              staying_bucket;
  logic [SOURCES-1:0][2:0]                   loading_bank;
  logic [SOURCES-1:0][7:0]                   loading_bucket;
  logic [WINDOW_LANES-1:0][SOURCES-1:0]      moved_same_bank;
  logic [WINDOW_LANES-1:0][SOURCES-1:0]      moved_same_bucket;
  logic [WINDOW_LANES-1:0][SOURCES-1:0]      kept_same_bank;
  logic [WINDOW_LANES-1:0][SOURCES-1:0]      kept_same_bucket;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < LANES; i++) begin
        staying_bank[s * LANES + i] = slot_bank[s][i];
        staying_bucket[s * LANES + i] = slot_bucket[s][i];
        if (move_slot == s[0]) begin
          entering_bank[s * LANES + i] = head_bank[i];
          entering_bucket[s * LANES + i] = head_bucket[i];
        end else begin
          entering_bank[s * LANES + i] = slot_bank[s][i];
          entering_bucket[s * LANES + i] = slot_bucket[s][i];
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < LANES; i++) begin
        if (write_load && write_load_select == r[0]) begin
          loading_bank[r * LANES + i] = write_load_bank[i];
          loading_bucket[r * LANES + i] = write_load_bucket[i];
        end else begin
          loading_bank[r * LANES + i] = write_bank[r][i];
          loading_bucket[r * LANES + i] = write_bucket[r][i];
        end
      end
    end

    for (int l = 0; l < WINDOW_LANES; l++) begin
      for (int m = 0; m < WINDOW_LANES; m++) begin
        same_bank_next[l][m] = entering_bank[l] == entering_bank[m];
        same_bucket_next[l][m] = entering_bank[l] == entering_bank[m]
                                 && entering_bucket[l] == entering_bucket[m];
      end
      for (int k = 0; k < SOURCES; k++) begin
        moved_same_bank[l][k] = entering_bank[l] == loading_bank[k];
        moved_same_bucket[l][k] = entering_bank[l] == loading_bank[k]
                                  && entering_bucket[l] == loading_bucket[k];
        kept_same_bank[l][k] = staying_bank[l] == loading_bank[k];
        kept_same_bucket[l][k] = staying_bank[l] == loading_bank[k]
                                 && staying_bucket[l] == loading_bucket[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      same_bank_q <= same_bank_next;
      same_bucket_q <= same_bucket_next;
      source_same_bank_q <= moved_same_bank;
      source_same_bucket_q <= moved_same_bucket;
    end else begin
      source_same_bank_q <= kept_same_bank;
      source_same_bucket_q <= kept_same_bucket;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      served_next[s] = (slot_served[s] | read_grant[s]) & ~unserve[s];
      complete[s] = &(served_next[s] | ~slot_active[s]);
    end
  end

  // WRITE-BACK THROTTLE
  // Every distinct bucket of the exiting group may need one write. The horizons
  // model the per-bank write order as if all of them did, and hold an exit until
  // the last write of the group two exits back has been issued by the edge where
  // the exiting group takes over its write register. Six forwarding places
  // follow from this: the place taken by a group was last used six groups
  // earlier, whose writes ended three or more edges before.

  // bucket counts, taken as a group enters its slot
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      first_of_bucket[i] = head_lane_valid[i] && !head_bypass;
      for (int j = 0; j < i; j++) begin
        if (head_lane_valid[j]
            && head_bank[j] == head_bank[i]
            && head_bucket[j] == head_bucket[i]) begin
          first_of_bucket[i] = 1'b0;
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      bucket_count[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (first_of_bucket[i] && head_bank[i] == 3'(b)) begin
          bucket_count[b] = bucket_count[b] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (move && move_slot == s[0]) begin
        slot_writes[s] <= bucket_count;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      horizon_after_exit[b] = bank_horizon[b];
      group_after_exit[b] = '0;
      if (slot_writes[oldest][b] != 3'd0) begin
        if (bank_horizon[b] > WRITE_LOAD_DELAY) begin
          horizon_after_exit[b] = bank_horizon[b] + 5'(slot_writes[oldest][b]);
        end else begin
          horizon_after_exit[b] = WRITE_LOAD_DELAY + 5'(slot_writes[oldest][b]);
        end
        group_after_exit[b] = horizon_after_exit[b];
      end
      bank_free[b] = group_horizon[exit_parity][b] <= WRITE_LOAD_DELAY;
    end

    throttle_ok = &bank_free;
    exit_now = slot_valid[oldest] && complete[oldest] && throttle_ok;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_horizon <= '0;
      group_horizon <= '0;
      exit_parity <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (exit_now) begin
          bank_horizon[b] <= (horizon_after_exit[b] == 5'd0) ? 5'd0 : horizon_after_exit[b] - 5'd1;
        end else begin
          bank_horizon[b] <= (bank_horizon[b] == 5'd0) ? 5'd0 : bank_horizon[b] - 5'd1;
        end
        for (int k = 0; k < 2; k++) begin
          if (exit_now && exit_parity == k[0]) begin
            group_horizon[k][b] <= (group_after_exit[b] == 5'd0) ? 5'd0 : group_after_exit[b] - 5'd1;
          end else begin
            group_horizon[k][b] <= (group_horizon[k][b] == 5'd0) ? 5'd0 : group_horizon[k][b] - 5'd1;
          end
        end
      end
      if (exit_now) begin
        exit_parity <= !exit_parity;
      end
    end
  end

  // INPUT BUFFER
  // Two groups wait here while both window slots are taken. The two entries
  // load straight from the hash and are read as a ring, so no logic follows the
  // hash. The head moves into the slot of the oldest group on the edge where
  // that group exits, so a full window refills without a gap and grp_ready
  // comes from registers.
  logic [1:0]                   buffer_count;
  logic                         write_pointer;
  logic                         read_pointer;
  logic [1:0]                   entry_fresh;    // loaded at the last edge
  logic [1:0]                   buffer_load;

  assign grp_ready = buffer_count != 2'd2 && !accept_hold;
  assign accept = grp_valid && grp_ready;

  always_comb begin
    free_slot = slot_valid[0];
    move = buffer_count != 2'd0 && (!(slot_valid[0] && slot_valid[1]) || exit_now);
    move_slot = (slot_valid[0] && slot_valid[1]) ? oldest : free_slot;
    buffer_load[0] = accept && !write_pointer;
    buffer_load[1] = accept && write_pointer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_fresh <= '0;
    end else begin
      buffer_count <= buffer_count - {1'b0, move} + {1'b0, accept};
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ move;
      entry_fresh <= buffer_load;
    end
  end

  logic [1:0][LANES-1:0][63:0]  entry_value;
  logic [1:0][LANES-1:0]        entry_lane_valid;
  logic [1:0][LANES-1:0][2:0]   entry_bank;
  logic [1:0][LANES-1:0][7:0]   entry_bucket;
  logic [1:0]                   entry_last;
  logic [1:0]                   entry_bypass;

  for (genvar k = 0; k < 2; k++) begin : gen_entry
    logic                   entry_clk;
    logic [LANES-1:0][63:0] value_q;
    logic [LANES-1:0]       lane_valid_q;
    logic [LANES-1:0][2:0]  bank_q;
    logic [LANES-1:0][7:0]  bucket_q;
    logic                   last_q;
    logic                   bypass_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (buffer_load[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= grp_value;
      lane_valid_q <= grp_lane_valid;
      bank_q <= grp_bank;
      bucket_q <= grp_bucket;
      last_q <= grp_last;
      bypass_q <= grp_bypass;
    end

    assign entry_value[k] = value_q;
    assign entry_lane_valid[k] = lane_valid_q;
    assign entry_bank[k] = bank_q;
    assign entry_bucket[k] = bucket_q;
    assign entry_last[k] = last_q;
    assign entry_bypass[k] = bypass_q;
  end

  assign head_value = entry_value[read_pointer];
  assign head_lane_valid = entry_lane_valid[read_pointer];
  assign head_bank = entry_bank[read_pointer];
  assign head_bucket = entry_bucket[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_bypass = entry_bypass[read_pointer];
  assign head_waited = !entry_fresh[read_pointer];

  // WINDOW
  assign window_busy = (|slot_valid) || buffer_count != 2'd0;
  assign exit_slot = oldest;
  assign exit_prompt = !slot_waited[oldest];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      valid_after_exit[s] = slot_valid[s] && !(exit_now && oldest == s[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_served <= '0;
      slot_waited <= '0;
      oldest <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (move && move_slot == s[0]) begin
          slot_valid[s] <= 1'b1;
          slot_served[s] <= '0;
          slot_waited[s] <= head_waited;
        end else begin
          slot_valid[s] <= valid_after_exit[s];
          slot_served[s] <= served_next[s];
          slot_waited[s] <= slot_waited[s] || valid_after_exit[s];
        end
      end

      if (valid_after_exit[oldest]) begin
        oldest <= oldest;
      end else if (valid_after_exit[!oldest]) begin
        oldest <= !oldest;
      end else begin
        oldest <= move_slot;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic                   slot_clk;
    logic [LANES-1:0][63:0] value_q;
    logic [LANES-1:0]       lane_valid_q;
    logic [LANES-1:0][2:0]  bank_q;
    logic [LANES-1:0][7:0]  bucket_q;
    logic                   last_q;
    logic                   bypass_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (move && move_slot == s[0]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value_q <= head_value;
      lane_valid_q <= head_lane_valid;
      bank_q <= head_bank;
      bucket_q <= head_bucket;
      last_q <= head_last;
      bypass_q <= head_bypass;
    end

    assign slot_value[s] = value_q;
    assign slot_lane_valid[s] = lane_valid_q;
    assign slot_bank[s] = bank_q;
    assign slot_bucket[s] = bucket_q;
    assign slot_last[s] = last_q;
    assign slot_bypass[s] = bypass_q;
  end

endmodule

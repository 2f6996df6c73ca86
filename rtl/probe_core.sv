// Dictionary probe: hash, bank arbitration, table banks, compare and allocation.
module probe_core #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  scan_en,

  input  logic                  grp_valid,
  output logic                  grp_ready,
  input  logic [LANES*64-1:0]   grp_value,
  input  logic [LANES-1:0]      grp_lane_valid,
  input  logic                  grp_last,
  input  logic                  grp_bypass,

  output logic                  res_valid,
  output logic [LANES*11-1:0]   res_index,
  output logic [LANES-1:0]      res_lane_valid,
  output logic                  res_last,
  output logic [1:0]            res_fail,
  output logic [2:0]            res_new,
  output logic [11:0]           res_count,

  output logic [LANES-1:0]      heap_we,
  output logic [LANES*11-1:0]   heap_index,
  output logic [LANES*64-1:0]   heap_value,

  input  logic [3:0]            generation,
  input  logic [11:0]           entry_limit,
  input  logic                  insert_enable,
  input  logic                  count_load,
  input  logic [11:0]           count_value,
  input  logic                  sweep_start,
  output logic                  sweep_busy,

  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic                  bist_check,
  input  logic                  bist_write_invert,
  input  logic                  bist_expect_invert,
  input  logic [7:0]            bist_addr,
  input  logic [255:0]          bist_pattern,
  output logic [15:0]           bist_fail
);

  localparam int RING = 6;                 // groups whose inserts stay forwardable
  localparam int ENTRIES = RING * LANES;
  localparam int SOURCES = 2 * LANES;

  // HASH
  logic [LANES-1:0][63:0]  value;
  logic [LANES-1:0][2:0]   hash_bank;
  logic [LANES-1:0][7:0]   hash_bucket;

  assign value = grp_value;

  lane_hash #(.LANES(LANES)) u_hash (
    .value  (value),
    .bank   (hash_bank),
    .bucket (hash_bucket)
  );

  // TABLE SWEEP
  // The sweep waits for the pipeline to drain, so no write is in flight when it starts.
  logic        sweep_request;
  logic        sweep_active;
  logic [7:0]  sweep_addr;
  logic        pipeline_idle;
  logic        window_busy;
  logic        stages_busy;
  logic        exit_now;
  logic [1:0][LANES-1:0] write_pending;
  logic        merge_busy;

  assign pipeline_idle = !window_busy && !stages_busy && !merge_busy && write_pending == '0;
  assign sweep_busy = sweep_request || sweep_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_request <= 1'b0;
      sweep_active <= 1'b1;
      sweep_addr <= '0;
    end else begin
      if (sweep_active) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'd255) begin
          sweep_active <= 1'b0;
        end
      end else if (sweep_request && pipeline_idle) begin
        sweep_request <= 1'b0;
        sweep_active <= 1'b1;
        sweep_addr <= '0;
      end else if (sweep_start) begin
        sweep_request <= 1'b1;
      end
    end
  end

  // A new generation starts a new chunk, whose groups never take inserts of the
  // last one, so the forwarding entries are dropped. The pipeline is empty when
  // the generation changes, so the datapath uses a registered copy of it.
  logic [3:0]  generation_q;
  logic        forward_clear;

  always_ff @(posedge clk) begin
    generation_q <= generation;
    forward_clear <= sweep_active || generation != generation_q;
  end

  // ARBITER
  logic                          exit_slot;
  logic                          exit_prompt;
  logic [1:0][LANES-1:0][63:0]   slot_value;
  logic [1:0][LANES-1:0]         slot_lane_valid;
  logic [1:0][LANES-1:0][2:0]    slot_bank;
  logic [1:0][LANES-1:0][7:0]    slot_bucket;
  logic [1:0]                    slot_last;
  logic [1:0]                    slot_bypass;
  logic [1:0][LANES-1:0][2:0]    write_bank;
  logic [1:0][LANES-1:0][7:0]    write_bucket;
  logic [1:0][LANES-1:0][255:0]  write_key;
  logic [1:0][LANES-1:0][63:0]   write_index;
  logic                          write_older;
  logic                          write_load_select;
  logic [LANES-1:0][2:0]         write_load_bank;
  logic [LANES-1:0][7:0]         write_load_bucket;
  logic [1:0][LANES-1:0]         write_grant;
  logic [7:0]                    bank_ce;
  logic [7:0]                    bank_we;
  logic [7:0][7:0]               bank_addr;
  logic [7:0][SOURCES-1:0]       bank_write_select;
  logic [7:0][SOURCES-1:0]       bank_land;

  bank_arbiter #(.LANES(LANES)) u_arbiter (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .accept_hold       (sweep_busy),
    .grp_valid         (grp_valid),
    .grp_ready         (grp_ready),
    .grp_value         (value),
    .grp_lane_valid    (grp_lane_valid),
    .grp_last          (grp_last),
    .grp_bypass        (grp_bypass),
    .grp_bank          (hash_bank),
    .grp_bucket        (hash_bucket),
    .write_pending     (write_pending),
    .write_bank        (write_bank),
    .write_bucket      (write_bucket),
    .write_older       (write_older),
    .write_load        (merge_busy),
    .write_load_select (write_load_select),
    .write_load_bank   (write_load_bank),
    .write_load_bucket (write_load_bucket),
    .write_grant       (write_grant),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_write_select (bank_write_select),
    .bank_land         (bank_land),
    .slot_value        (slot_value),
    .slot_lane_valid   (slot_lane_valid),
    .slot_bank         (slot_bank),
    .slot_bucket       (slot_bucket),
    .slot_last         (slot_last),
    .slot_bypass       (slot_bypass),
    .exit_now          (exit_now),
    .exit_slot         (exit_slot),
    .exit_prompt       (exit_prompt),
    .window_busy       (window_busy)
  );

  // TABLE BANKS
  logic [SOURCES-1:0][255:0]  source_key;
  logic [SOURCES-1:0][63:0]   source_index;
  logic [7:0][255:0]          read_key;
  logic [7:0][63:0]           read_index;

  assign source_key = write_key;
  assign source_index = write_index;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    table_bank #(.SOURCES(SOURCES)) u_bank (
      .clk                (clk),
      .rst                (rst),
      .test_mode          (test_mode),
      .scan_en            (scan_en),
      .sweep_write        (sweep_active),
      .sweep_addr         (sweep_addr),
      .req_ce             (bank_ce[b]),
      .req_we             (bank_we[b]),
      .req_addr           (bank_addr[b]),
      .req_select         (bank_write_select[b]),
      .source_key         (source_key),
      .source_index       (source_index),
      .read_key           (read_key[b]),
      .read_index         (read_index[b]),
      .bist_sel           (bist_sel),
      .bist_ce            (bist_ce),
      .bist_we            (bist_we),
      .bist_addr          (bist_addr),
      .bist_pattern       (bist_pattern),
      .bist_write_invert  (bist_write_invert),
      .bist_check         (bist_check),
      .bist_expect_invert (bist_expect_invert),
      .bist_fail_key      (bist_fail[b]),
      .bist_fail_index    (bist_fail[8 + b])
    );
  end

  // CROSSBAR
  logic [1:0][LANES-1:0][255:0]  lane_key;
  logic [1:0][LANES-1:0][63:0]   lane_index;
  logic [1:0][LANES-1:0][3:0]    lane_live;

  read_crossbar #(.LANES(LANES)) u_crossbar (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .generation (generation_q),
    .bank_land  (bank_land),
    .read_key   (read_key),
    .read_index (read_index),
    .lane_key   (lane_key),
    .lane_index (lane_index),
    .lane_live  (lane_live)
  );

  // COMPARE
  logic [ENTRIES-1:0]              entry_pending;
  logic [ENTRIES-1:0][2:0]         entry_bank;
  logic [ENTRIES-1:0][7:0]         entry_bucket;
  logic [ENTRIES-1:0][1:0]         entry_way;
  logic [ENTRIES-1:0][63:0]        entry_key;
  logic [ENTRIES-1:0][10:0]        entry_index;
  logic [RING-1:0]                 entry_load;

  logic                            cmp_valid;
  logic                            cmp_prompt;
  logic                            cmp_last;
  logic                            cmp_bypass;
  logic [LANES-1:0]                cmp_lane_valid;
  logic [LANES-1:0][63:0]          cmp_value;
  logic [LANES-1:0][2:0]           cmp_bank;
  logic [LANES-1:0][7:0]           cmp_bucket;
  logic [LANES-1:0][255:0]         cmp_key;
  logic [LANES-1:0][63:0]          cmp_index;
  logic [LANES-1:0][3:0]           cmp_live;
  logic [LANES-1:0][3:0][3:0]      cmp_read_equal;
  logic [LANES-1:0][3:0][3:0]      cmp_forward_equal;
  logic [LANES-1:0][LANES-1:0]     cmp_same_value;
  logic [LANES-1:0][LANES-1:0]     cmp_same_bucket;
  logic                            cmp_prev_valid;
  logic [LANES-1:0][LANES-1:0]     cmp_prev_same_value;
  logic [LANES-1:0][LANES-1:0]     cmp_prev_same_bucket;

  probe_compare #(.LANES(LANES), .ENTRIES(ENTRIES)) u_compare (
    .clk                  (clk),
    .rst                  (rst),
    .generation           (generation_q),
    .exit_now             (exit_now),
    .exit_slot            (exit_slot),
    .exit_prompt          (exit_prompt),
    .slot_value           (slot_value),
    .slot_lane_valid      (slot_lane_valid),
    .slot_bank            (slot_bank),
    .slot_bucket          (slot_bucket),
    .slot_last            (slot_last),
    .slot_bypass          (slot_bypass),
    .lane_key             (lane_key),
    .lane_index           (lane_index),
    .lane_live            (lane_live),
    .entry_pending        (entry_pending),
    .entry_bank           (entry_bank),
    .entry_bucket         (entry_bucket),
    .entry_way            (entry_way),
    .entry_key            (entry_key),
    .entry_index          (entry_index),
    .entry_load           (entry_load),
    .cmp_valid            (cmp_valid),
    .cmp_prompt           (cmp_prompt),
    .cmp_last             (cmp_last),
    .cmp_bypass           (cmp_bypass),
    .cmp_lane_valid       (cmp_lane_valid),
    .cmp_value            (cmp_value),
    .cmp_bank             (cmp_bank),
    .cmp_bucket           (cmp_bucket),
    .cmp_key              (cmp_key),
    .cmp_index            (cmp_index),
    .cmp_live             (cmp_live),
    .cmp_read_equal       (cmp_read_equal),
    .cmp_forward_equal    (cmp_forward_equal),
    .cmp_same_value       (cmp_same_value),
    .cmp_same_bucket      (cmp_same_bucket),
    .cmp_prev_valid       (cmp_prev_valid),
    .cmp_prev_same_value  (cmp_prev_same_value),
    .cmp_prev_same_bucket (cmp_prev_same_bucket),
    .stages_busy          (stages_busy)
  );

  // ALLOCATE
  logic [LANES-1:0][10:0]  result_index;
  logic [LANES-1:0][10:0]  heap_lane_index;
  logic [LANES-1:0][63:0]  heap_lane_value;
  logic                    res_prompt;

  allocator #(.LANES(LANES), .RING(RING), .ENTRIES(ENTRIES)) u_allocator (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .generation           (generation_q),
    .entry_limit          (entry_limit),
    .insert_enable        (insert_enable),
    .count_load           (count_load),
    .count_value          (count_value),
    .table_clear          (forward_clear),
    .cmp_valid            (cmp_valid),
    .cmp_prompt           (cmp_prompt),
    .cmp_last             (cmp_last),
    .cmp_bypass           (cmp_bypass),
    .cmp_lane_valid       (cmp_lane_valid),
    .cmp_value            (cmp_value),
    .cmp_bank             (cmp_bank),
    .cmp_bucket           (cmp_bucket),
    .cmp_key              (cmp_key),
    .cmp_index            (cmp_index),
    .cmp_live             (cmp_live),
    .cmp_read_equal       (cmp_read_equal),
    .cmp_forward_equal    (cmp_forward_equal),
    .cmp_same_value       (cmp_same_value),
    .cmp_same_bucket      (cmp_same_bucket),
    .cmp_prev_valid       (cmp_prev_valid),
    .cmp_prev_same_value  (cmp_prev_same_value),
    .cmp_prev_same_bucket (cmp_prev_same_bucket),
    .write_grant          (write_grant),
    .write_pending        (write_pending),
    .write_bank           (write_bank),
    .write_bucket         (write_bucket),
    .write_key            (write_key),
    .write_index          (write_index),
    .write_older          (write_older),
    .entry_pending        (entry_pending),
    .entry_bank           (entry_bank),
    .entry_bucket         (entry_bucket),
    .entry_way            (entry_way),
    .entry_key            (entry_key),
    .entry_index          (entry_index),
    .entry_load           (entry_load),
    .merge_busy           (merge_busy),
    .write_load_select    (write_load_select),
    .write_load_bank      (write_load_bank),
    .write_load_bucket    (write_load_bucket),
    .res_valid            (res_valid),
    .res_index            (result_index),
    .res_lane_valid       (res_lane_valid),
    .res_last             (res_last),
    .res_fail             (res_fail),
    .res_new              (res_new),
    .res_count            (res_count),
    .res_prompt           (res_prompt),
    .heap_we              (heap_we),
    .heap_index           (heap_lane_index),
    .heap_value           (heap_lane_value)
  );

  assign res_index = result_index;
  assign heap_index = heap_lane_index;
  assign heap_value = heap_lane_value;

  // INDEX LATENCY CHECK
  // A group that never waited in the input buffer or the window met no bank
  // conflict. Its result must come within 9 edges of the input handshake, which
  // is one edge before the handshake here, so at most 8 edges after it.
  logic [4:0]         edge_count;
  logic [15:0][4:0]   accept_stamp;
  logic [3:0]         accept_tail;
  logic [3:0]         result_head;
  logic [4:0]         result_latency;

  assign result_latency = edge_count - accept_stamp[result_head] - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_count <= '0;
      accept_tail <= '0;
      result_head <= '0;
    end else begin
      edge_count <= edge_count + 5'd1;
      if (grp_valid && grp_ready) begin
        accept_stamp[accept_tail] <= edge_count;
        accept_tail <= accept_tail + 4'd1;
      end
      if (res_valid) begin
        result_head <= result_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && res_valid && res_prompt) begin
      assert (result_latency <= 5'd8);
    end
  end

endmodule

// Exact index-page size and fallback decision for each closed page.
module size_estimator (
  input  logic         clk,
  input  logic         rst,

  input  logic         est_valid,
  input  logic [43:0]  est_index,
  input  logic [2:0]   est_count,
  input  logic         est_last,
  input  logic [10:0]  est_position,
  input  logic         est_slot,
  input  logic [1:0]   est_fail,
  input  logic [11:0]  est_entries,

  input  logic [1:0]   width_code,
  input  logic [6:0]   ratio,
  input  logic         chunk_clear,

  output logic         run_start_0 [128],   // block starts a run, page slot 0
  output logic         run_start_1 [128],
  output logic         block_uniform_0 [128],
  output logic         block_uniform_1 [128],

  output logic         decision_valid,
  output logic         decision_slot,
  output logic [10:0]  decision_values,
  output logic [11:0]  decision_entries,
  output logic [11:0]  decision_start,
  output logic [3:0]   decision_bit_width,
  output logic [15:0]  decision_length,
  output logic [1:0]   decision_cause
);

  // BLOCK ASSEMBLY
  logic [10:0] index [4];
  logic [2:0]  fill;
  logic [3:0]  sum;
  logic [3:0]  current_room;
  logic [10:0] reference;
  logic        current_uniform;
  logic [3:0]  remainder;
  logic [10:0] remainder_first;
  logic        remainder_uniform;
  logic [10:0] block_first;
  logic        block_same;
  logic [1:0]  page_fail;
  logic [1:0]  first_fail;

  assign fill         = est_position[2:0];
  assign sum          = 4'(fill) + 4'(est_count);
  assign current_room = 4'd8 - 4'(fill);
  assign reference    = (fill == 3'd0) ? index[0] : block_first;
  assign remainder    = (sum > 4'd8) ? sum - 4'd8 : 4'd0;
  assign first_fail   = (page_fail != 2'd0) ? page_fail : est_fail;

  assign index[0] = est_index[10:0];
  assign index[1] = est_index[21:11];
  assign index[2] = est_index[32:22];
  assign index[3] = est_index[43:33];

  always_comb begin
    current_uniform = (fill == 3'd0) | block_same;
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < est_count && 4'(j) < current_room && index[j] != reference) begin
        current_uniform = 1'b0;
      end
    end
    remainder_first   = index[current_room[1:0]];
    remainder_uniform = 1'b1;
    for (int j = 1; j < 4; j++) begin
      if (3'(j) < est_count && 4'(j) > current_room && index[j] != remainder_first) begin
        remainder_uniform = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_fail <= '0;
    end else if (est_valid) begin
      if (est_last) begin
        page_fail <= '0;
      end else begin
        page_fail <= first_fail;
      end
      if (!est_last) begin
        if (sum >= 4'd8) begin
          block_first <= remainder_first;
          block_same  <= remainder_uniform;
        end else if (est_count != 3'd0) begin
          block_first <= reference;
          block_same  <= current_uniform;
        end
      end
    end
  end

  // BLOCK EVENTS
  // A uniform run goes on while each block starts with the first index of the
  // block before it. That compare is made here against the last block sent to
  // the run tracking, to keep it off the run tracking's loop.
  logic        block_a;
  logic        block_b;
  logic [10:0] last_first;
  logic        event_a;
  logic        event_a_uniform;
  logic        event_a_same;
  logic [6:0]  event_a_block;
  logic [3:0]  event_a_size;
  logic        event_b;
  logic        event_b_uniform;
  logic        event_b_same;
  logic [3:0]  event_b_size;
  logic        event_close;
  logic        event_slot;
  logic [10:0] event_values;
  logic [11:0] event_entries;
  logic [1:0]  event_fail;

  assign block_a = est_valid & ((sum >= 4'd8) | (est_last & sum != 4'd0));
  assign block_b = est_valid & est_last & (remainder != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_a     <= 1'b0;
      event_b     <= 1'b0;
      event_close <= 1'b0;
    end else begin
      event_a     <= block_a;
      event_b     <= block_b;
      event_close <= est_valid & est_last;
    end
  end

  always_ff @(posedge clk) begin
    if (block_b) begin
      last_first <= remainder_first;
    end else if (block_a) begin
      last_first <= reference;
    end
  end

  always_ff @(posedge clk) begin
    event_a_uniform <= current_uniform;
    event_a_same    <= (reference == last_first);
    event_a_block   <= est_position[9:3];
    event_a_size    <= (sum >= 4'd8) ? 4'd8 : sum;
    event_b_uniform <= remainder_uniform;
    event_b_same    <= (remainder_first == reference);
    event_b_size    <= remainder;
    event_slot      <= est_slot;
    event_values    <= est_position + 11'(est_count);
    event_entries   <= est_entries;
    event_fail      <= first_fail;
  end

  // RUN TRACKING
  // The run still open at a page close is counted in the first size stage,
  // from the run registers, which hold it for one cycle after the close.
  logic        run_active;
  logic        run_uniform;
  logic [10:0] run_count;
  logic [7:0]  run_blocks;
  logic [8:0]  header_bytes;
  logic [7:0]  rle_runs;
  logic [7:0]  packed_blocks;

  logic        continue_a;
  logic        continue_b;
  logic        next_active;
  logic        next_uniform;
  logic [10:0] next_count;
  logic [7:0]  next_blocks;
  logic [8:0]  next_header;
  logic [7:0]  next_rle;
  logic [7:0]  next_packed;

  function automatic logic [1:0] run_header(input logic uniform, input logic [10:0] count,
                                            input logic [7:0] blocks);
    if (uniform) begin
      return (count >= 11'd64) ? 2'd2 : 2'd1;
    end
    return (blocks >= 8'd64) ? 2'd2 : 2'd1;
  endfunction

  assign continue_a = run_active
                    & ((run_uniform & event_a_uniform & event_a_same) | (~run_uniform & ~event_a_uniform));
  assign continue_b = (event_a_uniform & event_b_uniform & event_b_same) | (~event_a_uniform & ~event_b_uniform);

  // Closed runs are summed into small increments first, so that each counter
  // takes a single addition per cycle.
  logic [2:0]  header_add;
  logic [1:0]  rle_add;
  logic [7:0]  packed_add_a;
  logic [7:0]  packed_add_b;

  always_comb begin
    next_active  = run_active;
    next_uniform = run_uniform;
    next_count   = run_count;
    next_blocks  = run_blocks;
    header_add   = '0;
    rle_add      = '0;
    packed_add_a = '0;
    packed_add_b = '0;

    // block A
    if (event_a) begin
      if (continue_a) begin
        next_count  = run_count + 11'(event_a_size);
        next_blocks = run_blocks + 8'd1;
      end else begin
        if (run_active) begin
          header_add   = 3'(run_header(run_uniform, run_count, run_blocks));
          rle_add      = 2'(run_uniform);
          packed_add_a = run_uniform ? 8'd0 : run_blocks;
        end
        next_active  = 1'b1;
        next_uniform = event_a_uniform;
        next_count   = 11'(event_a_size);
        next_blocks  = 8'd1;
      end
    end

    // block B, only at a page end
    if (event_b) begin
      if (continue_b) begin
        next_count  = next_count + 11'(event_b_size);
        next_blocks = next_blocks + 8'd1;
      end else begin
        header_add   = header_add + 3'(run_header(next_uniform, next_count, next_blocks));
        rle_add      = rle_add + 2'(next_uniform);
        packed_add_b = next_uniform ? 8'd0 : next_blocks;
        next_uniform = event_b_uniform;
        next_count   = 11'(event_b_size);
        next_blocks  = 8'd1;
      end
    end

    next_header = header_bytes + 9'(header_add);
    next_rle    = rle_runs + 8'(rle_add);
    next_packed = packed_blocks + packed_add_a + packed_add_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active    <= 1'b0;
      header_bytes  <= '0;
      rle_runs      <= '0;
      packed_blocks <= '0;
    end else if (event_close) begin
      run_active    <= 1'b0;
      header_bytes  <= '0;
      rle_runs      <= '0;
      packed_blocks <= '0;
    end else begin
      run_active    <= next_active;
      header_bytes  <= next_header;
      rle_runs      <= next_rle;
      packed_blocks <= next_packed;
    end
  end

  always_ff @(posedge clk) begin
    run_uniform <= next_uniform;
    run_count   <= next_count;
    run_blocks  <= next_blocks;
  end

  // BLOCK FLAGS FOR THE ENCODER
  always_ff @(posedge clk) begin
    if (event_a) begin
      if (event_slot) begin
        run_start_1[event_a_block]     <= ~continue_a;
        block_uniform_1[event_a_block] <= event_a_uniform;
      end else begin
        run_start_0[event_a_block]     <= ~continue_a;
        block_uniform_0[event_a_block] <= event_a_uniform;
      end
    end
    if (event_b) begin
      if (event_slot) begin
        run_start_1[event_a_block + 7'd1]     <= ~continue_b;
        block_uniform_1[event_a_block + 7'd1] <= event_b_uniform;
      end else begin
        run_start_0[event_a_block + 7'd1]     <= ~continue_b;
        block_uniform_0[event_a_block + 7'd1] <= event_b_uniform;
      end
    end
  end

  // CLOSE RECORD
  logic        close_valid;
  logic        close_slot;
  logic [10:0] close_values;
  logic [11:0] close_entries;
  logic [11:0] close_start;
  logic [1:0]  close_fail;
  logic [8:0]  close_header;
  logic [7:0]  close_rle;
  logic [7:0]  close_packed;
  logic        close_run;
  logic [11:0] chunk_entries;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid   <= 1'b0;
      chunk_entries <= '0;
    end else begin
      close_valid <= event_close;
      if (chunk_clear) begin
        chunk_entries <= '0;
      end else if (event_close) begin
        chunk_entries <= event_entries;
      end
    end
  end

  always_ff @(posedge clk) begin
    close_slot    <= event_slot;
    close_values  <= event_values;
    close_entries <= event_entries;
    close_start   <= chunk_entries;
    close_fail    <= event_fail;
    close_header  <= next_header;
    close_rle     <= next_rle;
    close_packed  <= next_packed;
    close_run     <= next_active;
  end

  // SIZE PIPELINE
  // Five stages, at most one multi-operand sum each.
  logic [3:0]  stage_valid;
  logic        stage_slot [4];
  logic [10:0] stage_values [4];
  logic [11:0] stage_entries [4];
  logic [11:0] stage_start [4];
  logic [1:0]  stage_fail [4];
  logic [3:0]  stage_width [4];

  logic [1:0]  value_bytes_1;
  logic [11:0] added_1;
  logic [14:0] share_low_1;
  logic [13:0] share_high_1;
  logic [9:0]  head_1;
  logic [7:0]  rle_1;
  logic [7:0]  packed_1;
  logic [3:0]  bit_width;
  logic [10:0] largest_index;
  logic [1:0]  final_header;

  assign final_header = run_header(run_uniform, run_count, run_blocks);

  always_comb begin
    largest_index = 11'(close_entries - 12'd1);
    bit_width     = '0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (largest_index[bit_index]) begin
        bit_width = 4'(bit_index + 1);
      end
    end
    if (close_entries < 12'd2) begin
      bit_width = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], close_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[0]    <= close_slot;
    stage_values[0]  <= close_values;
    stage_entries[0] <= close_entries;
    stage_start[0]   <= close_start;
    stage_fail[0]    <= close_fail;
    stage_width[0]   <= bit_width;
    for (int s = 1; s < 4; s++) begin
      stage_slot[s]    <= stage_slot[s-1];
      stage_values[s]  <= stage_values[s-1];
      stage_entries[s] <= stage_entries[s-1];
      stage_start[s]   <= stage_start[s-1];
      stage_fail[s]    <= stage_fail[s-1];
      stage_width[s]   <= stage_width[s-1];
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    value_bytes_1 <= (bit_width == 4'd0) ? 2'd0 : (bit_width > 4'd8) ? 2'd2 : 2'd1;
    added_1       <= close_entries - close_start;
    share_low_1   <= 15'(close_values) * 15'(ratio[3:0]);
    share_high_1  <= 14'(close_values) * 14'(ratio[6:4]);
    head_1        <= 10'd1 + 10'(close_header) + (close_run ? 10'(final_header) : 10'd0);
    rle_1         <= close_rle + 8'(close_run & run_uniform);
    packed_1      <= close_packed + ((close_run & ~run_uniform) ? run_blocks : 8'd0);
  end

  // stage 2
  // The ratio is applied to the value count in stage 1 and scaled to bytes
  // here, so that no stage holds both a product and a sum.
  logic [11:0] packed_bytes_2;
  logic [9:0]  rle_bytes_2;
  logic [9:0]  head_2;
  logic [14:0] dictionary_bytes_2;
  logic [20:0] plain_share_2;

  always_ff @(posedge clk) begin
    packed_bytes_2     <= 12'(packed_1) * 12'(stage_width[0]);
    rle_bytes_2        <= 10'(rle_1) * 10'(value_bytes_1);
    head_2             <= head_1;
    dictionary_bytes_2 <= 15'(added_1) << width_code;
    plain_share_2      <= (21'(share_low_1) + (21'(share_high_1) << 4)) << width_code;
  end

  // stage 3
  logic [12:0] length_3;
  logic [20:0] plain_share_3;
  logic [18:0] dictionary_25_3;

  always_ff @(posedge clk) begin
    length_3        <= 13'(head_2) + 13'(rle_bytes_2) + 13'(packed_bytes_2);
    plain_share_3   <= plain_share_2;
    dictionary_25_3 <= (19'(dictionary_bytes_2) << 4) + (19'(dictionary_bytes_2) << 3)
                     + 19'(dictionary_bytes_2);
  end

  // stage 4
  // The dictionary bytes move to the right-hand side, so 100 times the encoded
  // size is compared as 100 * length > ratio * plain - 100 * dictionary bytes.
  logic [12:0]        length_4;
  logic [17:0]        length_25_4;
  logic signed [22:0] budget_4;

  always_ff @(posedge clk) begin
    length_4    <= length_3;
    length_25_4 <= (18'(length_3) << 4) + (18'(length_3) << 3) + 18'(length_3);
    budget_4    <= signed'(23'(plain_share_3)) - signed'(23'(dictionary_25_3) << 2);
  end

  // decision
  logic ratio_fail;

  assign ratio_fail = (stage_values[3] != 11'd0) & (signed'(23'(length_25_4) << 2) > budget_4);

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    decision_slot      <= stage_slot[3];
    decision_values    <= stage_values[3];
    decision_entries   <= stage_entries[3];
    decision_start     <= stage_start[3];
    decision_bit_width <= stage_width[3];
    decision_length    <= 16'(length_4);
    decision_cause     <= (stage_fail[3] != 2'd0) ? stage_fail[3] : (ratio_fail ? 2'd3 : 2'd0);
  end

endmodule

// RLE and bit-packed hybrid encoder for index pages, read from the index buffer.
module hybrid_encoder (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   width_code,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_slot,
  input  logic [3:0]   job_bit_width,
  input  logic [10:0]  job_values,
  input  logic [15:0]  job_length,
  output logic [1:0]   slot_release,

  output logic         rd_valid,
  output logic         rd_slot,
  output logic [7:0]   rd_addr,
  input  logic [43:0]  rd_data,

  input  logic         run_start_0 [128],
  input  logic         run_start_1 [128],
  input  logic         block_uniform_0 [128],
  input  logic         block_uniform_1 [128],

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic [1:0]   out_user,
  output logic         out_last,
  input  logic         out_ready,
  output logic         idle
);

  localparam int WORD_DEPTH = 8;
  localparam int RUN_DEPTH  = 4;

  // READ ENGINE
  // The page token enters the latency line in the cycle the job is taken. The
  // slot is released after its last read, and not before the run scan has read
  // the block flags that the next page in that slot will overwrite.
  logic        read_active;
  logic        read_slot;
  logic [8:0]  read_word;
  logic [8:0]  read_words;
  logic [8:0]  job_words;
  logic        issue;
  logic        issue_last;
  logic [3:0]  credit_used;
  logic [3:0]  word_count;
  logic        credit;
  logic        scan_active;
  logic        scan_done;
  logic        release_pending;
  logic        job_take;

  assign credit      = (credit_used < 4'(WORD_DEPTH));
  assign job_ready   = ~read_active & ~release_pending & ~scan_active & credit;
  assign job_take    = job_valid & job_ready;
  assign job_words   = 9'((12'(job_values) + 12'd3) >> 2);
  assign issue       = read_active & credit;
  assign issue_last  = issue & (read_word == read_words - 9'd1);
  assign rd_valid    = issue;
  assign rd_slot     = read_slot;
  assign rd_addr     = read_word[7:0];

  always_comb begin
    slot_release = '0;
    if ((issue_last || release_pending) && scan_done) begin
      slot_release[read_slot] = 1'b1;
    end
    if (job_take && job_words == 9'd0) begin
      slot_release[job_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= (issue_last | release_pending) & ~scan_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (job_take) begin
      read_active <= (job_words != 9'd0);
    end else if (issue_last) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      read_word  <= '0;
      read_words <= job_words;
      read_slot  <= job_slot;
    end else if (issue) begin
      read_word <= read_word + 9'd1;
    end
  end

  // READ LATENCY
  logic [2:0]  delay_valid;
  logic [2:0]  delay_token;
  logic [2:0]  delay_last;
  logic [32:0] delay_info [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], issue | job_take};
    end
  end

  always_ff @(posedge clk) begin
    delay_token   <= {delay_token[1:0], job_take};
    delay_last    <= {delay_last[1:0], issue_last};
    delay_info[0] <= {width_code, job_length, job_values, job_bit_width};
    delay_info[1] <= delay_info[0];
    delay_info[2] <= delay_info[1];
  end

  assign credit_used = 4'(word_count) + 4'(delay_valid[0]) + 4'(delay_valid[1]) + 4'(delay_valid[2]);

  // WORD QUEUE
  logic        word_push;
  logic [45:0] word_push_data;
  logic        word_pop;
  logic [45:0] word_head;
  logic        word_ready;

  assign word_push      = delay_valid[2];
  assign word_push_data = {delay_token[2], delay_last[2],
                           delay_token[2] ? 44'(delay_info[2]) : rd_data};

  small_fifo #(
    .WIDTH (46),
    .DEPTH (WORD_DEPTH)
  ) u_words (
    .clk       (clk),
    .rst       (rst),
    .push      (word_push),
    .push_data (word_push_data),
    .pop       (word_pop),
    .head      (word_head),
    .not_empty (word_ready),
    .count     (word_count)
  );

  // RUN SCANNER
  // The run starts of one chunk of 32 blocks are loaded into scan_flags when
  // the previous chunk is used up, and each step takes the lowest flag left.
  // A job starts at chunk 7 with no flags, so that its first step loads chunk 0.
  logic [7:0]  scan_start;
  logic [2:0]  scan_chunk;
  logic [7:0]  scan_blocks;
  logic [10:0] scan_values;
  logic        scan_slot;
  logic [31:0] scan_flags;
  logic [2:0]  next_chunk;
  logic [31:0] chunk_flags;
  logic        window_found;
  logic [4:0]  window_first;
  logic        final_run;
  logic [7:0]  scan_end;
  logic        scan_step;
  logic        found_valid;
  logic [7:0]  found_start;
  logic [7:0]  found_end;
  logic [2:0]  run_count;

  assign next_chunk = scan_chunk + 3'd1;

  // Block 0 always starts the first run, and the block count itself ends the last one.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [7:0] position;
      position = {next_chunk, 5'(i)};
      if (position == 8'd0 || position > scan_blocks) begin
        chunk_flags[i] = 1'b0;
      end else if (position == scan_blocks) begin
        chunk_flags[i] = 1'b1;
      end else begin
        chunk_flags[i] = scan_slot ? run_start_1[position[6:0]] : run_start_0[position[6:0]];
      end
    end
  end

  always_comb begin
    window_first = '0;
    for (int i = 31; i >= 0; i--) begin
      if (scan_flags[i]) begin
        window_first = 5'(i);
      end
    end
  end

  assign window_found = |scan_flags;
  assign scan_end     = {scan_chunk, window_first};
  assign final_run    = (scan_chunk == scan_blocks[7:5]) & (window_first == scan_blocks[4:0]);
  assign scan_done    = ~scan_active & ~found_valid;
  assign scan_step    = scan_active & (3'(run_count) + 3'(found_valid) < 3'(RUN_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      found_valid <= 1'b0;
    end else begin
      found_valid <= scan_step & window_found;
      if (job_take) begin
        scan_active <= (job_values != 11'd0);
        scan_start  <= '0;
        scan_chunk  <= 3'd7;
        scan_flags  <= '0;
        scan_blocks <= 8'((12'(job_values) + 12'd7) >> 3);
        scan_values <= job_values;
        scan_slot   <= job_slot;
      end else if (scan_step) begin
        if (window_found) begin
          scan_start <= scan_end;
          scan_flags <= scan_flags & (scan_flags - 32'd1);
          if (final_run) begin
            scan_active <= 1'b0;
          end
        end else begin
          scan_chunk <= next_chunk;
          scan_flags <= chunk_flags;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    found_start <= scan_start;
    found_end   <= scan_end;
  end

  // RUN HEADERS
  logic [7:0]  found_blocks;
  logic [11:0] found_end_values;
  logic [10:0] found_count;
  logic        found_uniform;
  logic [13:0] header_value;
  logic [1:0]  header_length;
  logic [15:0] header_bytes;
  logic        run_push;
  logic [26:0] run_head;
  logic        run_ready;
  logic        run_pop;

  assign found_blocks     = found_end - found_start;
  assign found_end_values = ({4'd0, found_end} << 3) > 12'(scan_values) ? 12'(scan_values)
                                                                         : ({4'd0, found_end} << 3);
  assign found_count      = 11'(found_end_values - ({4'd0, found_start} << 3));
  assign found_uniform    = scan_slot ? block_uniform_1[found_start[6:0]]
                                      : block_uniform_0[found_start[6:0]];
  assign header_value     = found_uniform ? {2'd0, found_count, 1'b0}
                                          : {5'd0, found_blocks, 1'b1};
  assign header_length    = (header_value < 14'd128) ? 2'd1 : 2'd2;
  assign header_bytes     = (header_value < 14'd128) ? {9'd0, header_value[6:0]}
                                                     : {1'b0, header_value[13:7], 1'b1, header_value[6:0]};
  assign run_push         = found_valid;

  small_fifo #(
    .WIDTH (27),
    .DEPTH (RUN_DEPTH)
  ) u_runs (
    .clk       (clk),
    .rst       (rst),
    .push      (run_push),
    .push_data ({found_uniform, found_blocks, header_length, header_bytes}),
    .pop       (run_pop),
    .head      (run_head),
    .not_empty (run_ready),
    .count     (run_count)
  );

  // BLOCK ASSEMBLY
  logic        word_token;
  logic        word_last;
  logic [43:0] word_data;
  logic        half;
  logic [43:0] low_word;
  logic [10:0] block_remaining;
  logic        block_valid;
  logic        block_token;
  logic        block_last;
  logic [32:0] block_info;
  logic [10:0] block_index [8];
  logic        block_ready;
  logic        assembly_emits;
  logic [10:0] assembled [8];

  assign {word_token, word_last, word_data} = word_head;
  assign assembly_emits = word_token | half | word_last;
  assign word_pop       = word_ready & (~assembly_emits | block_ready);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (half) begin
        assembled[i] = (i < 4) ? low_word[(i % 4)*11 +: 11] : word_data[(i % 4)*11 +: 11];
      end else begin
        assembled[i] = (i < 4) ? word_data[(i % 4)*11 +: 11] : 11'd0;
      end
      if (11'(i) >= block_remaining) begin
        assembled[i] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half        <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      if (block_ready) begin
        block_valid <= word_pop & assembly_emits;
      end
      if (word_pop) begin
        if (word_token || word_last) begin
          half <= 1'b0;
        end else begin
          half <= ~half;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop) begin
      if (word_token) begin
        block_remaining <= word_data[14:4];
      end else if (half || word_last) begin
        block_remaining <= block_remaining - 11'd8;
      end
      if (!word_token && !half) begin
        low_word <= word_data;
      end
    end
    if (word_pop && assembly_emits && block_ready) begin
      block_token <= word_token;
      block_last  <= word_last & ~word_token;
      block_info  <= word_data[32:0];
      block_index <= assembled;
    end
  end

  // BLOCK ENCODING
  logic        append_valid;
  logic        append_ready;
  logic        append_token;
  logic        append_last;
  logic [32:0] append_info;
  logic [103:0] append_bytes;
  logic [3:0]  append_length;
  logic [3:0]  bit_width;
  logic [1:0]  value_bytes;
  logic [7:0]  run_left;
  logic        run_uniform;
  logic        run_begin;
  logic        block_uniform;
  logic [87:0] packed_block;
  logic [103:0] block_bytes;
  logic [3:0]  block_length;
  logic [1:0]  head_length;
  logic [3:0]  payload_length;
  logic [87:0] payload;
  logic        encode_step;

  assign run_begin     = block_valid & ~block_token & (run_left == 8'd0);
  assign block_uniform = run_begin ? run_head[26] : run_uniform;
  assign encode_step   = block_valid & (block_token | ~run_begin | run_ready);
  assign block_ready   = ~block_valid | (encode_step & append_ready);
  assign run_pop       = run_begin & run_ready & append_ready;

  always_comb begin
    packed_block = '0;
    for (int width = 1; width <= 11; width++) begin
      if (bit_width == 4'(width)) begin
        for (int k = 0; k < 8 * width; k++) begin
          packed_block[k] = block_index[k / width][k % width];
        end
      end
    end
    head_length = run_begin ? run_head[17:16] : 2'd0;
    if (block_uniform) begin
      payload        = '0;
      payload_length = '0;
      if (run_begin && value_bytes == 2'd1) begin
        payload        = 88'(block_index[0][7:0]);
        payload_length = 4'd1;
      end else if (run_begin && value_bytes == 2'd2) begin
        payload        = 88'(block_index[0]);
        payload_length = 4'd2;
      end
    end else begin
      payload        = packed_block;
      payload_length = bit_width;
    end
    block_bytes  = (head_length == 2'd2) ? {payload, run_head[15:0]}
                 : (head_length == 2'd1) ? {8'd0, payload, run_head[7:0]}
                 :                         {16'd0, payload};
    block_length = 4'(head_length) + payload_length;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      append_valid <= 1'b0;
      run_left     <= '0;
    end else begin
      if (append_ready) begin
        append_valid <= encode_step;
      end
      if (encode_step && append_ready) begin
        if (block_token) begin
          run_left <= '0;
        end else if (run_begin) begin
          run_left <= run_head[25:18] - 8'd1;
        end else begin
          run_left <= run_left - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (encode_step && append_ready) begin
      append_token  <= block_token;
      append_last   <= block_last;
      append_info   <= block_info;
      append_bytes  <= block_bytes;
      append_length <= block_length;
      if (block_token) begin
        bit_width   <= block_info[3:0];
        value_bytes <= (block_info[3:0] == 4'd0) ? 2'd0 : (block_info[3:0] > 4'd8) ? 2'd2 : 2'd1;
      end
      if (run_begin) begin
        run_uniform <= run_head[26];
      end
    end
  end

  // BEAT ASSEMBLY
  logic [255:0] accumulator;
  logic [5:0]   offset;        // 32 holds a full beat until more bytes or the page end
  logic         flush_pending;
  logic [359:0] combined;
  logic [5:0]   combined_length;
  logic         beat_push;
  logic [290:0] beat_push_data;
  logic [1:0]   beat_count;
  logic         beat_room;
  logic [255:0] descriptor;
  logic [10:0]  token_values;

  assign token_values    = append_info[14:4];
  always_comb begin
    descriptor        = '0;
    descriptor[5:4]   = append_info[32:31];
    descriptor[11:8]  = append_info[3:0];
    descriptor[26:16] = token_values;
    descriptor[47:32] = append_info[30:15];
  end
  assign combined        = {104'd0, accumulator} | (360'(append_bytes) << {offset, 3'b000});
  assign combined_length = offset + 6'(append_length);
  assign beat_room       = (beat_count < 2'd2);
  assign append_ready    = ~append_valid | (~flush_pending & beat_room);

  always_comb begin
    beat_push      = 1'b0;
    beat_push_data = '0;
    if (flush_pending) begin
      beat_push      = beat_room;
      beat_push_data = {1'b1, 2'd0, 32'((64'd1 << offset) - 64'd1), accumulator};
    end else if (append_valid && beat_room) begin
      if (append_token) begin
        beat_push      = 1'b1;
        beat_push_data = {1'b0, 2'd1, 32'hffff_ffff, descriptor};
      end else if (combined_length > 6'd32 || (append_last && combined_length == 6'd32)) begin
        beat_push      = 1'b1;
        beat_push_data = {combined_length == 6'd32, 2'd0, 32'hffff_ffff, combined[255:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      offset        <= '0;
      accumulator   <= '0;
    end else if (flush_pending) begin
      if (beat_room) begin
        flush_pending <= 1'b0;
        offset        <= '0;
        accumulator   <= '0;
      end
    end else if (append_valid && beat_room) begin
      if (append_token) begin
        accumulator   <= 256'(append_info[3:0]);
        offset        <= 6'd1;
        flush_pending <= (token_values == 11'd0);
      end else if (combined_length > 6'd32) begin
        accumulator   <= 256'(combined[359:256]);
        offset        <= combined_length - 6'd32;
        flush_pending <= append_last;
      end else if (append_last && combined_length == 6'd32) begin
        accumulator   <= '0;
        offset        <= '0;
      end else begin
        accumulator   <= combined[255:0];
        offset        <= combined_length;
        flush_pending <= append_last;
      end
    end
  end

  // BEAT QUEUE
  logic [290:0] beat_head;
  logic         beat_ready;

  small_fifo #(
    .WIDTH (291),
    .DEPTH (2)
  ) u_beats (
    .clk       (clk),
    .rst       (rst),
    .push      (beat_push),
    .push_data (beat_push_data),
    .pop       (out_valid & out_ready),
    .head      (beat_head),
    .not_empty (beat_ready),
    .count     (beat_count)
  );

  assign out_valid = beat_ready;
  assign {out_last, out_user, out_keep, out_data} = beat_head;

  assign idle = ~read_active & ~release_pending & ~scan_active & (delay_valid == 3'd0) & ~word_ready
              & ~found_valid & ~run_ready & ~block_valid & ~append_valid & ~flush_pending
              & ~beat_ready;

endmodule

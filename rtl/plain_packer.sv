// Plain and dictionary page payloads packed from the replay buffer or value heap.
module plain_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   width_code,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_heap,
  input  logic         job_slot,
  input  logic [11:0]  job_count,
  input  logic [1:0]   job_kind,
  input  logic [1:0]   job_cause,
  output logic [1:0]   slot_release,

  output logic         replay_rd_valid,
  output logic         replay_rd_slot,
  output logic [7:0]   replay_rd_addr,
  input  logic [255:0] replay_rd_data,
  output logic         heap_rd_valid,
  output logic [8:0]   heap_rd_addr,
  input  logic [255:0] heap_rd_data,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic [1:0]   out_user,
  output logic         out_last,
  input  logic         out_ready,
  output logic         idle
);

  localparam int BEAT_DEPTH = 4;

  // READ ENGINE
  logic        active;
  logic        token_pending;
  logic        source_heap;
  logic        source_slot;
  logic [9:0]  chunk;
  logic [9:0]  chunks;
  logic [11:0] count;
  logic [19:0] job_info;      // code, cause, kind, count
  logic        issue;
  logic        issue_last;
  logic [2:0]  chunk_values;
  logic [2:0]  beat_count;
  logic [2:0]  credit_used;
  logic        beat_pop;
  logic [2:0]  delay_valid;

  assign job_ready  = ~active;
  assign beat_pop   = out_valid & out_ready;
  assign credit_used = beat_count - 3'(beat_pop) + 3'(delay_valid[0]) + 3'(delay_valid[1])
                     + 3'(delay_valid[2]);
  assign issue      = active & (credit_used < 3'(BEAT_DEPTH));
  assign issue_last = token_pending ? (chunks == 10'd0) : (chunk == chunks - 10'd1);
  assign chunk_values = issue_last ? 3'(count - {chunk, 2'b00}) : 3'd4;

  assign replay_rd_valid = issue & ~token_pending & ~source_heap;
  assign replay_rd_slot  = source_slot;
  assign replay_rd_addr  = chunk[7:0];
  assign heap_rd_valid   = issue & ~token_pending & source_heap;
  assign heap_rd_addr    = chunk[8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      token_pending <= 1'b0;
    end else begin
      if (job_valid && job_ready) begin
        active        <= 1'b1;
        token_pending <= 1'b1;
        source_heap   <= job_heap;
        source_slot   <= job_slot;
        chunk         <= '0;
        chunks        <= 10'((13'(job_count) + 13'd3) >> 2);
        count         <= job_count;
        job_info      <= {width_code, job_cause, job_kind, 2'b00, job_count};
      end else if (issue) begin
        token_pending <= 1'b0;
        if (!token_pending) begin
          chunk <= chunk + 10'd1;
        end
        if (issue_last) begin
          active <= 1'b0;
        end
      end
    end
  end

  // The replay slot is free once its last read is issued.
  always_comb begin
    slot_release = '0;
    if (issue && issue_last && !source_heap) begin
      slot_release[source_slot] = 1'b1;
    end
  end

  // READ LATENCY
  logic [2:0]  delay_token;
  logic [2:0]  delay_last;
  logic [2:0]  delay_heap;
  logic [2:0]  delay_values [3];
  logic [19:0] delay_info [3];
  logic [5:0]  delay_bytes;
  logic [5:0]  delay_chunk_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    delay_token     <= {delay_token[1:0], issue & token_pending};
    delay_last      <= {delay_last[1:0], issue_last};
    delay_heap      <= {delay_heap[1:0], source_heap};
    delay_values[0] <= chunk_values;
    delay_values[1] <= delay_values[0];
    delay_values[2] <= delay_values[1];
    delay_info[0]   <= job_info;
    delay_info[1]   <= delay_info[0];
    delay_info[2]   <= delay_info[1];
    delay_bytes       <= 6'(delay_values[1]) << delay_info[1][19:18];
    delay_chunk_bytes <= 6'd4 << delay_info[1][19:18];
  end

  // FORMAT
  logic [255:0] chunk_data;
  logic [63:0]  value [4];
  logic [255:0] placed_chunk;
  logic [1:0]   code;
  logic [255:0] accumulator;
  logic [4:0]   offset;
  logic [255:0] merged;
  logic [5:0]   end_offset;
  logic [5:0]   used_bytes;
  logic [11:0]  info_count;
  logic [15:0]  info_length;
  logic [255:0] descriptor;
  logic         beat_push;
  logic [290:0] beat_push_data;

  assign chunk_data  = delay_heap[2] ? heap_rd_data : replay_rd_data;
  assign code        = delay_info[2][19:18];
  assign info_count  = delay_info[2][11:0];
  assign info_length = 16'(info_count) << code;
  assign end_offset  = 6'(offset) + delay_chunk_bytes;
  assign used_bytes  = 6'(offset) + delay_bytes;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      value[j] = (3'(j) < delay_values[2]) ? chunk_data[j*64 +: 64] : 64'd0;
    end
    // The offset is always a whole number of chunks of the job's width, so
    // each output byte has one possible source byte for each width.
    for (int index = 0; index < 32; index++) begin
      placed_chunk[index*8 +: 8] = '0;
      for (int size_code = 0; size_code < 4; size_code++) begin
        if (code == 2'(size_code) && offset == 5'(index / (4 << size_code) * (4 << size_code))) begin
          placed_chunk[index*8 +: 8] = value[index % (4 << size_code) >> size_code][(index % (1 << size_code))*8 +: 8];
        end
      end
    end
    merged = accumulator | placed_chunk;

    descriptor        = '0;
    descriptor[1:0]   = delay_info[2][15:14];
    descriptor[3:2]   = delay_info[2][17:16];
    descriptor[5:4]   = code;
    descriptor[27:16] = info_count;
    descriptor[47:32] = info_length;

    // The beat is chosen apart from the push, which only enables the write.
    beat_push = delay_valid[2] & (delay_token[2] | delay_last[2] | end_offset == 6'd32);
    if (delay_token[2]) begin
      beat_push_data = {info_count == 12'd0, 2'd1, 32'hffff_ffff, descriptor};
    end else if (delay_last[2]) begin
      beat_push_data = {1'b1, 2'd0, 32'((64'd1 << used_bytes) - 64'd1), merged};
    end else begin
      beat_push_data = {1'b0, 2'd0, 32'hffff_ffff, merged};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
      offset      <= '0;
    end else if (delay_valid[2] && !delay_token[2]) begin
      if (beat_push) begin
        accumulator <= '0;
        offset      <= '0;
      end else begin
        accumulator <= merged;
        offset      <= end_offset[4:0];
      end
    end
  end

  // BEAT QUEUE
  logic [290:0] beat_head;

  small_fifo #(
    .WIDTH (291),
    .DEPTH (BEAT_DEPTH)
  ) u_beats (
    .clk       (clk),
    .rst       (rst),
    .push      (beat_push),
    .push_data (beat_push_data),
    .pop       (beat_pop),
    .head      (beat_head),
    .not_empty (out_valid),
    .count     (beat_count)
  );

  assign {out_last, out_user, out_keep, out_data} = beat_head;

  assign idle = ~active & (delay_valid == 3'd0) & ~out_valid;

endmodule

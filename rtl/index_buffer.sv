// Index buffer holding the dictionary indices of two pages for the encoder.
module index_buffer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  input  logic                res_valid,
  input  logic [LANES*11-1:0] res_index,
  input  logic [LANES-1:0]    res_lane_valid,
  input  logic                res_last,
  input  logic [1:0]          res_fail,
  input  logic [11:0]         res_count,

  output logic                est_valid,
  output logic [43:0]         est_index,   // packed in page order, lowest first
  output logic [2:0]          est_count,
  output logic                est_last,
  output logic [10:0]         est_position,
  output logic                est_slot,
  output logic [1:0]          est_fail,
  output logic [11:0]         est_entries,

  input  logic                rd_valid,
  input  logic                rd_slot,
  input  logic [7:0]          rd_addr,
  output logic [43:0]         rd_data,

  input  logic                bist_sel,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic [255:0]        bist_pattern,
  input  logic                bist_write_invert,
  input  logic                bist_check,
  input  logic                bist_expect_invert,
  output logic [1:0]          bist_fail
);

  // COMPACTION
  logic [2:0]  rank [LANES];
  logic [2:0]  lane_count;
  logic [10:0] packed_index [4];

  always_comb begin
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = lane_count;
      lane_count = lane_count + 3'(res_lane_valid[lane]);
    end
    for (int j = 0; j < 4; j++) begin
      packed_index[j] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (res_lane_valid[lane] && rank[lane] == 3'(j)) begin
          packed_index[j] = res_index[lane*11 +: 11];
        end
      end
    end
  end

  // PAGE POSITION
  logic        result_slot;
  logic [10:0] position;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_slot <= 1'b0;
      position    <= '0;
    end else if (res_valid) begin
      if (res_last) begin
        result_slot <= ~result_slot;
        position    <= '0;
      end else begin
        position <= position + 11'(lane_count);
      end
    end
  end

  // ESTIMATOR FEED
  always_ff @(posedge clk) begin
    est_index    <= {packed_index[3], packed_index[2], packed_index[1], packed_index[0]};
    est_count    <= lane_count;
    est_last     <= res_last;
    est_position <= position;
    est_slot     <= result_slot;
    est_fail     <= res_fail;
    est_entries  <= res_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= res_valid;
    end
  end

  // PACKING
  logic [10:0] pending [3];
  logic [1:0]  pending_count;
  logic [1:0]  fill;
  logic [2:0]  total;
  logic        full;
  logic [10:0] word [4];
  logic [10:0] pending_next [3];
  logic [7:0]  word_pointer;
  logic        flush_pending;
  logic        flush_slot;
  logic [7:0]  flush_addr;
  logic        word_write;

  assign fill  = flush_pending ? 2'd0 : pending_count;
  assign total = 3'(fill) + lane_count;
  assign full  = total[2];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      word[q] = '0;
      for (int j = 0; j < 4; j++) begin
        if (3'(fill) + 3'(j) == 3'(q)) begin
          word[q] = packed_index[j];
        end
      end
      if (q < 3 && 2'(q) < fill) begin
        word[q] = pending[q % 3];
      end
    end
    for (int q = 0; q < 3; q++) begin
      pending_next[q] = full ? '0 : word[q];
      for (int j = 1; j < 4; j++) begin
        if (full && 3'(fill) + 3'(j) == 3'(q + 4)) begin
          pending_next[q] = packed_index[j];
        end
      end
    end
  end

  assign word_write = res_valid & (full | (res_last & total != 3'd0));

  always_ff @(posedge clk) begin
    if (res_valid) begin
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count <= '0;
      word_pointer  <= '0;
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= 1'b0;
      if (res_valid) begin
        if (res_last) begin
          pending_count <= '0;
          word_pointer  <= '0;
          flush_pending <= full & (total != 3'd4);
        end else begin
          pending_count <= total[1:0];
          word_pointer  <= word_pointer + 8'(full);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    flush_slot <= result_slot;
    flush_addr <= word_pointer + 8'd1;
  end

  // MACRO PORTS
  logic        port_ce [2];
  logic        port_we [2];
  logic [7:0]  port_addr [2];
  logic [63:0] port_data [2];
  logic        main_write [2];
  logic        tail_write [2];
  logic        read_access [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      main_write[slot]  = word_write & (result_slot == slot[0]);
      tail_write[slot]  = flush_pending & (flush_slot == slot[0]);
      read_access[slot] = rd_valid & (rd_slot == slot[0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (main_write[slot]) begin
        port_addr[slot] <= word_pointer;
        port_data[slot] <= {5'd0, word[3], 5'd0, word[2], 5'd0, word[1], 5'd0, word[0]};
      end else if (tail_write[slot]) begin
        port_addr[slot] <= flush_addr;
        port_data[slot] <= {16'd0, 5'd0, pending[2], 5'd0, pending[1], 5'd0, pending[0]};
      end else if (read_access[slot]) begin
        port_addr[slot] <= rd_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < 2; slot++) begin
        port_ce[slot] <= 1'b0;
        port_we[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        port_ce[slot] <= main_write[slot] | tail_write[slot] | read_access[slot];
        port_we[slot] <= main_write[slot] | tail_write[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int slot = 0; slot < 2; slot++) begin
        assert (!(read_access[slot] && (main_write[slot] || tail_write[slot])));
      end
    end
  end

  // MACROS
  logic [63:0] macro_rdata [2];

  for (genvar m = 0; m < 2; m++) begin : gen_macro
    sram_256x64 u_sram (
      .clk                (clk),
      .test_mode          (test_mode),
      .ce                 (port_ce[m]),
      .we                 (port_we[m]),
      .addr               (port_addr[m]),
      .wdata              (port_data[m]),
      .rdata              (macro_rdata[m]),
      .bist_sel           (bist_sel),
      .bist_ce            (bist_ce),
      .bist_we            (bist_we),
      .bist_addr          (bist_addr),
      .bist_pattern       (bist_pattern),
      .bist_write_invert  (bist_write_invert),
      .bist_check         (bist_check),
      .bist_expect_invert (bist_expect_invert),
      .bist_fail          (bist_fail[m])
    );
  end

  // READ SELECT
  logic [2:0]  read_slot_delay;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    read_slot_delay <= {read_slot_delay[1:0], rd_slot};
  end

  logic        unused_read_bits;

  assign read_word = read_slot_delay[2] ? macro_rdata[1] : macro_rdata[0];
  assign unused_read_bits = ^{read_word[63:59], read_word[47:43], read_word[31:27], read_word[15:11]};
  assign rd_data   = {read_word[58:48], read_word[42:32], read_word[26:16], read_word[10:0]};

endmodule

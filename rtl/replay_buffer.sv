// Replay buffer holding the values of two pages for plain replay.
module replay_buffer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [LANES*64-1:0] in_value,
  input  logic [LANES-1:0]    in_lane_valid,
  input  logic                in_last,
  input  logic                in_slot,

  input  logic                rd_valid,
  input  logic                rd_slot,
  input  logic [7:0]          rd_addr,
  output logic [255:0]        rd_data,

  input  logic                bist_sel,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic [255:0]        bist_pattern,
  input  logic                bist_write_invert,
  input  logic                bist_check,
  input  logic                bist_expect_invert,
  output logic [3:0]          bist_fail
);

  // LANE RANKS
  logic [2:0] rank [LANES];
  logic [2:0] lane_count;

  always_comb begin
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = lane_count;
      lane_count = lane_count + 3'(in_lane_valid[lane]);
    end
  end

  // PACKING
  logic [63:0] pending [3];
  logic [1:0]  pending_count;
  logic [1:0]  fill;
  logic [2:0]  total;
  logic        full;
  logic [63:0] word [4];
  logic [63:0] pending_next [3];
  logic [7:0]  word_pointer;
  logic        flush_pending;
  logic        flush_slot;
  logic [7:0]  flush_addr;
  logic        word_write;

  // The remainder of a page that ended mid-word is flushed one cycle later,
  // while the next page packs from an empty register.
  assign fill  = flush_pending ? 2'd0 : pending_count;
  assign total = 3'(fill) + lane_count;
  assign full  = total[2];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      word[q] = (q < 3 && 2'(q) < fill) ? pending[q % 3] : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (in_lane_valid[lane] && 3'(fill) + rank[lane] == 3'(q)) begin
          word[q] = in_value[lane*64 +: 64];
        end
      end
    end
    for (int q = 0; q < 3; q++) begin
      pending_next[q] = word[q];
      if (full) begin
        pending_next[q] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (in_lane_valid[lane] && 3'(fill) + rank[lane] == 3'(q + 4)) begin
            pending_next[q] = in_value[lane*64 +: 64];
          end
        end
      end
    end
  end

  assign word_write = in_valid & (full | (in_last & total != 3'd0));

  always_ff @(posedge clk) begin
    if (in_valid) begin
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
      if (in_valid) begin
        if (in_last) begin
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
    flush_slot <= in_slot;
    flush_addr <= word_pointer + 8'd1;
  end

  // MACRO PORTS
  logic         port_ce [2];
  logic         port_we [2];
  logic [7:0]   port_addr [2];
  logic         main_write [2];
  logic         tail_write [2];
  logic         read_access [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      main_write[slot]  = word_write & (in_slot == slot[0]);
      tail_write[slot]  = flush_pending & (flush_slot == slot[0]);
      read_access[slot] = rd_valid & (rd_slot == slot[0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (main_write[slot]) begin
        port_addr[slot] <= word_pointer;
      end else if (tail_write[slot]) begin
        port_addr[slot] <= flush_addr;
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

  // Page slots keep reads and writes of one macro pair in different cycles.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int slot = 0; slot < 2; slot++) begin
        assert (!(read_access[slot] && (main_write[slot] || tail_write[slot])));
      end
    end
  end

  // MACROS
  logic [127:0] macro_rdata [4];

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic         data_clk;
    logic [255:0] write_data;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (main_write[slot] | tail_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (main_write[slot]) begin
        write_data <= {word[3], word[2], word[1], word[0]};
      end else begin
        write_data <= {64'd0, pending[2], pending[1], pending[0]};
      end
    end

    for (genvar half = 0; half < 2; half++) begin : gen_macro
      sram_256x128 u_sram (
        .clk                (clk),
        .test_mode          (test_mode),
        .ce                 (port_ce[slot]),
        .we                 (port_we[slot]),
        .addr               (port_addr[slot]),
        .wdata              (write_data[half*128 +: 128]),
        .rdata              (macro_rdata[2*slot + half]),
        .bist_sel           (bist_sel),
        .bist_ce            (bist_ce),
        .bist_we            (bist_we),
        .bist_addr          (bist_addr),
        .bist_pattern       (bist_pattern),
        .bist_write_invert  (bist_write_invert),
        .bist_check         (bist_check),
        .bist_expect_invert (bist_expect_invert),
        .bist_fail          (bist_fail[2*slot + half])
      );
    end
  end

  // READ SELECT
  logic [2:0] read_slot_delay;

  always_ff @(posedge clk) begin
    read_slot_delay <= {read_slot_delay[1:0], rd_slot};
  end

  assign rd_data = read_slot_delay[2] ? {macro_rdata[3], macro_rdata[2]}
                                      : {macro_rdata[1], macro_rdata[0]};

endmodule

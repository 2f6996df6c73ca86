// One table bank: the key and index macros with their access registers.
module table_bank #(
  parameter int SOURCES = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic                       scan_en,

  input  logic                       sweep_write,
  input  logic [7:0]                 sweep_addr,
  input  logic                       req_ce,
  input  logic                       req_we,
  input  logic [7:0]                 req_addr,
  input  logic [SOURCES-1:0]         req_select,     // one-hot write source
  input  logic [SOURCES-1:0][255:0]  source_key,
  input  logic [SOURCES-1:0][63:0]   source_index,

  output logic [255:0]               read_key,
  output logic [63:0]                read_index,

  input  logic                       bist_sel,
  input  logic                       bist_ce,
  input  logic                       bist_we,
  input  logic [7:0]                 bist_addr,
  input  logic [255:0]               bist_pattern,
  input  logic                       bist_write_invert,
  input  logic                       bist_check,
  input  logic                       bist_expect_invert,
  output logic                       bist_fail_key,
  output logic                       bist_fail_index
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [255:0] key_q;
  logic [63:0]  index_q;
  logic [255:0] key_next;
  logic [63:0]  index_next;

  // WRITE DATA SELECT
  always_comb begin
    key_next = '0;
    index_next = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (req_select[source]) begin
        key_next = key_next | source_key[source];
        index_next = index_next | source_index[source];
      end
    end
  end

  // ACCESS REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= sweep_write || req_ce;
      we_q <= sweep_write || req_we;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_write || req_ce) begin
      addr_q <= sweep_write ? sweep_addr : req_addr;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (sweep_write || req_we),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    key_q <= key_next;
    index_q <= index_next;
  end

  // MACROS
  sram_256x256 u_key (
    .clk                (clk),
    .test_mode          (test_mode),
    .ce                 (ce_q),
    .we                 (we_q),
    .addr               (addr_q),
    .wdata              (key_q),
    .rdata              (read_key),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_write_invert  (bist_write_invert),
    .bist_check         (bist_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail_key)
  );

  sram_256x64 u_index (
    .clk                (clk),
    .test_mode          (test_mode),
    .ce                 (ce_q),
    .we                 (we_q),
    .addr               (addr_q),
    .wdata              (index_q),
    .rdata              (read_index),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_write_invert  (bist_write_invert),
    .bist_check         (bist_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail_index)
  );

endmodule

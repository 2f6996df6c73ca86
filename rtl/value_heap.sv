// Value heap holding the dictionary entries of the open chunk in index order.
module value_heap #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                scan_en,

  input  logic [LANES-1:0]    heap_we,
  input  logic [LANES*11-1:0] heap_index,
  input  logic [LANES*64-1:0] heap_value,
  input  logic                freeze,
  output logic                write_busy,

  input  logic                rd_valid,
  input  logic [8:0]          rd_addr,      // four entries: row rd_addr[8:1], half rd_addr[0]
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

  // INPUT REGISTER
  // Entries arriving after the chunk went plain are dropped, so the cut-back
  // dictionary is never overwritten while it is read out.
  logic [LANES-1:0]  entry_we;
  logic [10:0]       entry_index [LANES];
  logic [63:0]       entry_value [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_we <= '0;
    end else begin
      entry_we <= freeze ? '0 : heap_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry_index[lane] <= heap_index[lane*11 +: 11];
      entry_value[lane] <= heap_value[lane*64 +: 64];
    end
  end

  // WORD MERGE
  // Entries come in ascending order, so the other half of a word whose odd
  // entry is written alone is the last entry written before it.
  logic [63:0]  staging;
  logic         even_hit [4];
  logic         odd_hit [4];
  logic [63:0]  even_value [4];
  logic [63:0]  odd_value [4];
  logic [7:0]   row [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      even_hit[m]   = 1'b0;
      odd_hit[m]    = 1'b0;
      even_value[m] = staging;
      odd_value[m]  = '0;
      row[m]        = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (entry_we[lane] && entry_index[lane][2:1] == 2'(m)) begin
          row[m] = entry_index[lane][10:3];
          if (entry_index[lane][0]) begin
            odd_hit[m]   = 1'b1;
            odd_value[m] = entry_value[lane];
          end else begin
            even_hit[m]   = 1'b1;
            even_value[m] = entry_value[lane];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (entry_we[lane]) begin
        staging <= entry_value[lane];
      end
    end
  end

  // MACRO PORTS
  logic         port_ce [4];
  logic         port_we [4];
  logic [7:0]   port_addr [4];
  logic         write_access [4];
  logic         read_access [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_access[m] = even_hit[m] | odd_hit[m];
      read_access[m]  = rd_valid & (rd_addr[0] == m[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (write_access[m]) begin
        port_addr[m] <= row[m];
      end else if (read_access[m]) begin
        port_addr[m] <= rd_addr[8:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < 4; m++) begin
        port_ce[m] <= 1'b0;
        port_we[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        port_ce[m] <= write_access[m] | read_access[m];
        port_we[m] <= write_access[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int m = 0; m < 4; m++) begin
        assert (!(read_access[m] && write_access[m]));
      end
    end
  end

  assign write_busy = (|entry_we) | port_we[0] | port_we[1] | port_we[2] | port_we[3];

  // MACROS
  logic [127:0] macro_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : gen_macro
    logic         data_clk;
    logic [127:0] write_data;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_access[m]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      write_data <= {odd_value[m], even_value[m]};
    end

    sram_256x128 u_sram (
      .clk                (clk),
      .test_mode          (test_mode),
      .ce                 (port_ce[m]),
      .we                 (port_we[m]),
      .addr               (port_addr[m]),
      .wdata              (write_data),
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
  logic [2:0] read_half_delay;

  always_ff @(posedge clk) begin
    read_half_delay <= {read_half_delay[1:0], rd_addr[0]};
  end

  assign rd_data = read_half_delay[2] ? {macro_rdata[3], macro_rdata[2]}
                                      : {macro_rdata[1], macro_rdata[0]};

endmodule

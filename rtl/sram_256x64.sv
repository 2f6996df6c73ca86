// Index table and index buffer memory with its BIST access, read capture and compare.
module sram_256x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [255:0] bist_pattern,
  input  logic         bist_write_invert,
  input  logic         bist_check,
  input  logic         bist_expect_invert,
  output logic         bist_fail
);

  localparam int DW         = 64;
  localparam int SliceWidth = 16;    // data bits behind one copy of the write controls
  localparam int Slices     = DW / SliceWidth;
  localparam int PartWidth  = 16;    // data bits reduced into one compare register
  localparam int Parts      = DW / PartWidth;

  logic              local_sel;
  logic [Slices-1:0] local_data_sel;
  logic              local_ce;
  logic              local_we;
  logic [7:0]        local_addr;
  logic [Slices-1:0] local_write_invert;
  logic              local_check;
  logic              local_expect_invert;

  logic              macro_ce;
  logic              macro_we;
  logic [7:0]        macro_addr;
  logic [DW-1:0]     macro_wdata;
  logic [DW-1:0]     macro_rdata;
  logic              access_pending;    // macro enabled in the previous cycle
  logic [DW-1:0]     difference;
  logic [Parts-1:0]  part_fail;
  logic              unused_pattern;

  // BIST CONTROL STAGE
  // The bus from the controller is registered here before it reaches the
  // macro, so it has a whole cycle to cross the die. The pattern is used as it
  // comes because it holds still for a whole background. The select and write
  // polarity are copied once per slice to keep their fan-out local.
  always_ff @(posedge clk) begin
    local_sel           <= bist_sel;
    local_data_sel      <= {Slices{bist_sel}};
    local_ce            <= bist_ce;
    local_we            <= bist_we;
    local_addr          <= bist_addr;
    local_write_invert  <= {Slices{bist_write_invert}};
    local_check         <= bist_check;
    local_expect_invert <= bist_expect_invert;
  end

  // MACRO INPUTS
  // test_mode blocks both owners so that scan capture never writes the array.
  assign macro_ce   = ~test_mode & (local_sel ? local_ce : ce);
  assign macro_we   = ~test_mode & (local_sel ? local_we : we);
  assign macro_addr = local_sel ? local_addr : addr;

  always_comb begin
    for (int s = 0; s < Slices; s++) begin
      macro_wdata[s*SliceWidth +: SliceWidth] = local_data_sel[s]
        ? (bist_pattern[s*SliceWidth +: SliceWidth] ^ {SliceWidth{local_write_invert[s]}})
        : wdata[s*SliceWidth +: SliceWidth];
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    access_pending <= macro_ce;
  end

  always_ff @(posedge clk) begin
    if (access_pending) begin
      rdata <= macro_rdata;
    end
  end

  // BIST COMPARE
  // Only the low DW bits of the broadcast background apply to this width.
  assign unused_pattern = ^bist_pattern[255:DW];

  // The inverted pattern is matched as a word that differs from the pattern in
  // every bit, so the expect polarity drives one mux per part instead of DW gates.
  assign difference = rdata ^ bist_pattern[DW-1:0];

  // Each part is reduced into a register of its own and the parts are joined a
  // cycle later, because the whole word does not fit in one cycle behind the
  // broadcast pattern.
  always_ff @(posedge clk) begin
    for (int p = 0; p < Parts; p++) begin
      part_fail[p] <= local_check & (local_expect_invert ? ~(&difference[p*PartWidth +: PartWidth])
                                                         : (|difference[p*PartWidth +: PartWidth]));
    end
  end

  always_ff @(posedge clk) begin
    bist_fail <= |part_fail;
  end

endmodule

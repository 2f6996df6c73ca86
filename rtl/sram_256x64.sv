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

  localparam int DW = 64;

  logic          macro_ce;
  logic          macro_we;
  logic [7:0]    macro_addr;
  logic [DW-1:0] macro_wdata;
  logic [DW-1:0] macro_rdata;
  logic          access_pending;    // macro enabled in the previous cycle
  logic [DW-1:0] difference;
  logic          any_difference;
  logic          all_difference;
  logic          unused_pattern;

  // MACRO INPUTS
  // test_mode blocks both owners so that scan capture never writes the array.
  assign macro_ce    = ~test_mode & (bist_sel ? bist_ce : ce);
  assign macro_we    = ~test_mode & (bist_sel ? bist_we : we);
  assign macro_addr  = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? (bist_pattern[DW-1:0] ^ {DW{bist_write_invert}}) : wdata;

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
  // every bit, so the expect polarity drives one mux here instead of DW gates.
  assign difference     = rdata ^ bist_pattern[DW-1:0];
  assign any_difference = |difference;
  assign all_difference = &difference;

  always_ff @(posedge clk) begin
    bist_fail <= bist_check & (bist_expect_invert ? ~all_difference : any_difference);
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 2.5;   // 200 MHz shift clock

  logic         clk = 1'b0;
  logic         rst_n;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  wire          tdo;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire  [31:0]  m_axis_tkeep;
  wire  [1:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  stavanger_dict dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  // PATTERN
  int longest;
  int cycles;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int failures [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_FLOPS[chain] > longest ? CHAIN_FLOPS[chain] : longest;
    end
    cycles = 2 * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = bit'($urandom);
      end
      compared[chain] = 0;
      failures[chain] = 0;
    end
  end

  // SHIFT
  // A bit driven on scan_in in cycle t reaches scan_out in cycle t plus the
  // chain length, inverted once by every flop on the way.
  initial begin
    rst_n = 1'b1;
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int source;
          bit expected;
          source = cycle - CHAIN_FLOPS[chain];
          if (source >= 0) begin
            expected = pattern[chain][source] ^ bit'(CHAIN_FLOPS[chain] % 2);
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
              if (failures[chain] < 4) begin
                $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                         scan_out[chain], expected);
              end
              failures[chain]++;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // RESULT
    begin
      int broken;
      broken = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d: %4d flops, %3d bits compared, %3d wrong", chain,
                 CHAIN_FLOPS[chain], compared[chain], failures[chain]);
        if (failures[chain] > 0 || compared[chain] < CHAIN_FLOPS[chain]) begin
          broken++;
        end
      end
      if (broken > 0) begin
        $error("SCAN FAIL: %0d of %0d chains", broken, CHAINS);
      end else begin
        $display("SCAN PASS: %0d chains", CHAINS);
      end
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_HALF     = 0.426;
  localparam real TCK_HALF     = 10.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  WATCHDOG     = 6000;
  localparam logic [31:0] IDCODE = 32'h1D1C7001;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         tck = 1'b0;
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

  always #(CLK_HALF) clk = ~clk;
  always #(TCK_HALF) tck = ~tck;

  // UNKNOWN CONTROL OUTPUTS
  // The clk side is judged once rst_n has been low for the synchronizer and
  // the output registers, the TAP side as soon as trst_n is low.
  localparam int SIGNALS = 5;
  localparam string NAMES [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                                        "m_axis_tuser", "tdo"};

  bit      clk_armed = 1'b0;
  bit      tck_armed = 1'b0;
  int      checks = 0;
  int      unknown [SIGNALS] = '{default: 0};
  realtime last_unknown [SIGNALS];

  always @(negedge clk) begin
    logic [SIGNALS-1:0] state;
    state = {$isunknown(tdo) && tck_armed, $isunknown(m_axis_tuser), $isunknown(m_axis_tlast),
             $isunknown(m_axis_tvalid), $isunknown(s_axis_tready)};
    if (!clk_armed) begin
      state[3:0] = '0;
    end
    checks += clk_armed;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (state[signal]) begin
        unknown[signal]++;
        last_unknown[signal] = $realtime;
      end
    end
  end

  // OUTPUT STREAM
  int beats = 0;
  int packets = 0;

  always @(negedge clk) begin
    if (clk_armed && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats++;
      if (m_axis_tlast === 1'b1) begin
        packets++;
      end
    end
  end

  // INPUT STREAM
  task automatic send(input logic [255:0] data, input logic [3:0] slots, input logic control,
                      input logic last);
    s_axis_tdata = data;
    s_axis_tkeep = '0;
    for (int slot = 0; slot < 4; slot++) begin
      s_axis_tkeep[8 * slot] = slots[slot];
    end
    s_axis_tuser = {1'b0, control};
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(negedge clk);
    end while (s_axis_tready !== 1'b1);
    @(posedge clk);
    #0.1;
    s_axis_tvalid = 1'b0;
  endtask

  // TAP
  task automatic tap_step(input logic mode, output logic sampled);
    @(negedge tck);
    tms = mode;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic read_idcode(output logic [31:0] value);
    logic sampled;
    tap_step(1'b0, sampled);
    tap_step(1'b1, sampled);
    tap_step(1'b0, sampled);
    tap_step(1'b0, sampled);
    for (int position = 0; position < 32; position++) begin
      tap_step(position == 31, sampled);
      value[position] = sampled;
    end
    tap_step(1'b1, sampled);
    tap_step(1'b0, sampled);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] idcode;
    realtime     armed_at;
    realtime     released_at;
    int          failed;

    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    #1 tck_armed = 1'b1;
    repeat (4) @(posedge clk);
    #0.1 clk_armed = 1'b1;
    armed_at = $realtime;
    repeat (RESET_CYCLES - 4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    released_at = $realtime;
    @(negedge tck);
    trst_n = 1'b1;

    // One page of 32 values with repeats, then the chunk end and a status beat.
    for (int beat = 0; beat < 8; beat++) begin
      logic [255:0] data;
      for (int slot = 0; slot < 4; slot++) begin
        data[64 * slot +: 64] = 64'h5A00_0000_0000_0000 | 64'((beat * 4 + slot) % 11);
      end
      send(data, 4'b1111, 1'b0, beat == 7);
    end
    send(256'h02, 4'b0000, 1'b1, 1'b0);
    send(256'h03, 4'b0000, 1'b1, 1'b0);

    repeat (4) @(posedge tck);
    read_idcode(idcode);
    if (idcode !== IDCODE) begin
      $error("IDCODE %h, expected %h", idcode, IDCODE);
    end

    repeat (400) @(posedge clk);
    $display("%0d clk checks from %0.3f ns, rst_n released at %0.3f ns, %0d output beats in %0d packets",
             checks, armed_at, released_at, beats, packets);
    failed = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown[signal] > 0) begin
        $display("%s unknown in %0d checks, last at %0.3f ns", NAMES[signal], unknown[signal],
                 last_unknown[signal]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("XPROP FAIL: %0d control outputs unknown after reset", failed);
    end else if (packets < 2) begin
      $error("XPROP FAIL: only %0d output packets", packets);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 2 * CLK_HALF + 4000.0);
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule

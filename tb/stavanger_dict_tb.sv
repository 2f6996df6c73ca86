module stavanger_dict_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam int SLOT_COUNT = 4;
  localparam int LANE_COUNT = 2;                  // the block's LANES, which sets the peak rate
  localparam int DEPTH = 32768;
  localparam int TCK_PERIOD_PS = 20000;
  localparam int RESET_MIN_CYCLES = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam longint BIST_CYCLE_LIMIT = 35000;
  localparam longint SUSTAINED_MIN_PCT = 75;
  localparam longint PLAIN_MIN_PCT = 100;
  localparam longint WATCHDOG_CYCLES = 300000;
  localparam int ABORT_MACRO = 31;
  localparam int TEST_MODE_CYCLES = 1200;        // two pages at one beat in two cycles
  localparam int STATUS_BITS = 23;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D1C_7001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_UNUSED = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int END_BIT = 291;  // vector word is {end, tuser, tlast, tkeep, tdata}

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire  [31:0]  m_axis_tkeep;
  wire  [1:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  stavanger_dict dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // OPTIONS
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 0.851;
  int          period_ps = 851;
  bit          expect_fail = 1'b0;
  int          expect_macro = 0;
  int          expect_address = 0;
  int          expect_background = -1;
  int          expect_element = -1;
  int          fault_group = 0;
  string       crossing_reset = "rst_n";

  // BENCH STATE
  longint      cycle = 0;
  bit          finished = 1'b0;
  bit          checks_armed = 1'b0;
  bit          bist_window = 1'b0;
  bit          test_window = 1'b0;      // test_mode raised, and no reset since
  logic [1:0]  control_levels = 2'b00;
  int unsigned random_state = 32'h1234_5678;
  longint      tck_start_ps = 0;
  longint      tck_hold_ps = 0;       // added once to the next low phase of tck
  longint      update_ps = 0;         // instant at which the last Update-DR loads its register
  event        update_entered;

  logic [291:0] in_mem [DEPTH];
  logic [291:0] out_mem [DEPTH];
  string       case_name = "";
  int          in_length = 0;
  int          out_length = 0;

  bit          drive_enable = 1'b0;
  bit          drive_restart = 1'b0;
  int          drive_next = 0;
  int          drive_presented = 0;
  int          in_taken = 0;
  int          gap_pct = 0;
  int          ready_pct = 100;

  bit          meter_enable = 1'b0;
  int          meter_first = 0;
  int          meter_last = 0;
  longint      meter_values = 0;
  longint      meter_first_cycle = -1;
  longint      meter_last_cycle = -1;

  bit          out_enable = 1'b0;
  int          out_received = 0;

  bit          reset_fell = 1'b0;
  bit          reset_window = 1'b1;
  bit          output_quiet = 1'b1;
  int          fall_edges = 0;
  int          release_edges = 0;

  logic [290:0] held_beat = '0;
  bit          held_valid = 1'b0;

  string       fault_settings [$];
  string       fault_statuses [$];

  // UTILITIES
  function automatic void fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("[%0.3f ns] %s: %s", $realtime / 1ns, test_name, message);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    if (!finished)
      $display("[%0.3f ns] %s: %s", $realtime / 1ns, test_name, message);
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int slot_count(input logic [291:0] beat);
    int count;
    count = 0;
    for (int slot = 0; slot < SLOT_COUNT; slot++)
      if (beat[256 + 8 * slot] === 1'b1)
        count++;
    return count;
  endfunction

  function automatic bit is_data_beat(input logic [291:0] beat);
    return beat[289] === 1'b0;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // EDGE TIMES
  // Both clocks run from fixed phases, so their rising edges are computed in ps.
  // The simulator that sign-off uses takes $realtime as whole ns inside a product,
  // so the time is read into a variable first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint rise_after(input longint first, input longint period, input longint after, input int count);
    longint index;
    index = (after < first) ? 0 : (after - first) / period + 1;
    return first + (index + count - 1) * period;
  endfunction

  function automatic longint clk_rise_after(input longint after, input int count);
    return rise_after(longint'(period_ps - period_ps / 2), longint'(period_ps), after, count);
  endfunction

  function automatic longint tck_rise_after(input longint after, input int count);
    return rise_after(tck_start_ps + TCK_PERIOD_PS / 2, TCK_PERIOD_PS, after, count);
  endfunction

  // a seeded instant inside (low, high), off every edge of either clock
  function automatic longint instant_between(input longint low, input longint high);
    longint span;
    longint instant;
    span = high - low;
    instant = low + span / 10 + longint'(random_below(int'(span * 8 / 10) + 1));
    while (instant % longint'(period_ps) == 0
           || (instant - longint'(period_ps - period_ps / 2)) % longint'(period_ps) == 0
           || (instant - tck_start_ps) % longint'(TCK_PERIOD_PS / 2) == 0)
      instant++;
    return instant;
  endfunction

  // CLOCKS
  task automatic run_clk();
    int high_ps;
    int low_ps;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  // tck starts at an odd offset so that its edges walk across the clk cycle.
  // A hold stretches one low phase, as a tester may stop tck low in
  // Run-Test/Idle, and moves every later edge with it.
  task automatic run_tck();
    #(tck_start_ps * 1ps);
    forever begin
      #((TCK_PERIOD_PS / 2) * 1ps);
      tck = 1'b1;
      #((TCK_PERIOD_PS / 2) * 1ps);
      tck = 1'b0;
      if (tck_hold_ps > 0) begin
        #(tck_hold_ps * 1ps);
        tck_start_ps += tck_hold_ps;
        tck_hold_ps = 0;
      end
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog after %0d cycles", cycle));

  // VECTOR FILES
  task automatic load_case(input string name);
    string in_path;
    string out_path;
    in_path = {"tests/cases/", name, ".in.hex"};
    out_path = {"tests/cases/", name, ".out.hex"};
    if (!file_exists(in_path) || !file_exists(out_path)) begin
      fail({"missing vector files for case ", name});
      return;
    end
    for (int index = 0; index < DEPTH; index++) begin
      in_mem[index] = '0;
      out_mem[index] = '0;
    end
    $readmemh(in_path, in_mem);
    $readmemh(out_path, out_mem);
    in_length = -1;
    for (int index = 0; index < DEPTH && in_length < 0; index++)
      if (in_mem[index][END_BIT] === 1'b1)
        in_length = index;
    out_length = -1;
    for (int index = 0; index < DEPTH && out_length < 0; index++)
      if (out_mem[index][END_BIT] === 1'b1)
        out_length = index;
    if (in_length < 0 || out_length < 0)
      fail({"no end marker in the vectors of ", name});
    case_name = name;
    note($sformatf("case %s: %0d beats in, %0d beats out", name, in_length, out_length));
  endtask

  // A status command built here, so that runs without vector files can check the streams.
  function automatic logic [255:0] default_status(input int pages);
    logic [255:0] status;
    status = '0;
    status[7:0] = 8'h03;
    status[47:32] = pages[15:0];
    status[49:48] = 2'd3;
    status[56:50] = 7'd100;
    status[75:64] = 12'd2048;
    return status;
  endfunction

  task automatic load_status_probe();
    for (int index = 0; index < 3; index++) begin
      in_mem[index] = '0;
      out_mem[index] = '0;
    end
    in_mem[0][255:0] = 256'h03;
    in_mem[0][287:256] = '1;
    in_mem[0][290:289] = 2'd1;
    in_mem[1][END_BIT] = 1'b1;
    out_mem[0][255:0] = default_status(0);
    out_mem[0][287:256] = '1;
    out_mem[0][288] = 1'b1;
    out_mem[0][290:289] = 2'd2;
    out_mem[1][END_BIT] = 1'b1;
    in_length = 1;
    out_length = 1;
    case_name = "status probe";
  endtask

  // INPUT DRIVER
  task automatic input_taken();
    logic [291:0] beat;
    beat = in_mem[drive_presented];
    in_taken++;
    if (!reset_window || release_edges > 0)
      output_quiet = 1'b0;
    if (meter_enable && is_data_beat(beat) && drive_presented >= meter_first && drive_presented <= meter_last) begin
      meter_values += longint'(slot_count(beat));
      if (meter_first_cycle < 0)
        meter_first_cycle = cycle;
      meter_last_cycle = cycle;
    end
  endtask

  task automatic present_beat();
    logic [291:0] beat;
    beat = in_mem[drive_next];
    s_axis_tdata <= beat[255:0];
    s_axis_tkeep <= beat[287:256];
    s_axis_tlast <= beat[288];
    s_axis_tuser <= beat[290:289];
    s_axis_tvalid <= 1'b1;
    drive_presented = drive_next;
    drive_next++;
  endtask

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1)
      input_taken();
    if (drive_restart) begin
      drive_restart = 1'b0;
      drive_next = 0;
      in_taken = 0;
      if (drive_enable && in_length > 0)
        present_beat();
      else
        s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
      if (drive_enable && drive_next < in_length && !(gap_pct > 0 && random_below(100) < gap_pct))
        present_beat();
      else
        s_axis_tvalid <= 1'b0;
    end
  end

  always @(posedge clk)
    m_axis_tready <= (ready_pct >= 100) || (random_below(100) < ready_pct);

  // the next edge presents beat 0, also while the block is in reset
  task automatic restart_stream();
    out_received = 0;
    drive_enable = 1'b1;
    drive_restart = 1'b1;
  endtask

  // OUTPUT CHECKS
  function automatic string beat_text(input logic [1:0] user, input logic last, input logic [31:0] keep, input logic [255:0] data);
    return $sformatf("tuser %0d tlast %0d tkeep %h tdata %h", user, last, keep, data);
  endfunction

  task automatic check_output_beat();
    logic [291:0] expected;
    logic [255:0] mask;
    if (out_received >= out_length)
      fail($sformatf("%s: output beat %0d is one too many: %s", case_name, out_received,
                     beat_text(m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata)));
    expected = out_mem[out_received];
    for (int index = 0; index < 32; index++)
      mask[8 * index +: 8] = {8{expected[256 + index]}};
    if (m_axis_tuser !== expected[290:289] || m_axis_tlast !== expected[288] || m_axis_tkeep !== expected[287:256]
        || ((m_axis_tdata ^ expected[255:0]) & mask) !== '0) begin
      note($sformatf("%s: output beat %0d differs (%0d input beats taken)", case_name, out_received, in_taken));
      note({"  expected ", beat_text(expected[290:289], expected[288], expected[287:256], expected[255:0])});
      note({"  got      ", beat_text(m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata)});
      fail($sformatf("%s: mismatch at output beat %0d", case_name, out_received));
    end
    out_received++;
  endtask

  // Reset tracking, AXI rules, unknown outputs and the compare share one block to fix their order.
  always @(negedge rst_n)
    reset_fell = 1'b1;

  always @(posedge clk) begin
    if (reset_fell) begin
      reset_fell = 1'b0;
      reset_window = 1'b1;
      output_quiet = 1'b1;
      fall_edges = 0;
      release_edges = 0;
    end

    // reset window
    if (reset_window) begin
      if (rst_n === 1'b0) begin
        fall_edges++;
        release_edges = 0;
        if (checks_armed && fall_edges >= 3 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
          fail($sformatf("s_axis_tready %b m_axis_tvalid %b at edge %0d after rst_n fell", s_axis_tready, m_axis_tvalid, fall_edges));
      end else begin
        release_edges++;
        if (checks_armed && release_edges <= SWEEP_CYCLES && s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready rose %0d cycles after rst_n rose, before the table sweep could end", release_edges));
        if (release_edges > SWEEP_CYCLES && s_axis_tready === 1'b1)
          reset_window = 1'b0;
      end
    end
    if (checks_armed && output_quiet && (fall_edges >= 3 || release_edges > 0) && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid high after a reset before any input beat was taken");

    // unknown control outputs
    if (checks_armed && !test_window) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tkeep}))
        fail($sformatf("unknown output beat control: tuser %b tlast %b tkeep %h", m_axis_tuser, m_axis_tlast, m_axis_tkeep));
    end

    // output handshake rules
    if (checks_armed && held_valid && !reset_window && !bist_window && !test_window && rst_n === 1'b1) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before its beat was taken");
      else if ({m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== held_beat)
        fail("output beat changed while m_axis_tvalid waited for m_axis_tready");
    end
    held_valid = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};

    // compare
    if (out_enable && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      check_output_beat();
  end

  // RESET SEQUENCES
  task automatic power_on();
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    wait_cycles(16);
    checks_armed = 1'b1;
    #((TCK_PERIOD_PS + random_below(TCK_PERIOD_PS)) * 1ps);
    trst_n = 1'b1;
    tap_after_trst();
  endtask

  task automatic release_rst_n(input realtime fall_time, input int low_cycles);
    realtime release_time;
    release_time = fall_time + real'(low_cycles * period_ps) * 1ps;
    if ($realtime < release_time)
      #(release_time - $realtime);
    rst_n = 1'b1;
  endtask

  // drop rst_n between two clk edges, never on one
  task automatic drop_rst_n(output realtime fall_time);
    #((period_ps / 20 + random_below(period_ps * 9 / 10)) * 1ps);
    rst_n = 1'b0;
    fall_time = $realtime;
  endtask

  task automatic pulse_rst_n(input int low_cycles);
    realtime fall_time;
    @(posedge clk);
    drop_rst_n(fall_time);
    release_rst_n(fall_time, low_cycles);
  endtask

  task automatic wait_streams_open(input int cycles, input string reason);
    longint limit;
    limit = cycle + longint'(cycles);
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
      if (cycle > limit)
        fail($sformatf("no s_axis_tready within %0d cycles: %s", cycles, reason));
    end
  endtask

  // Reset before a case, with its first beat already valid when the sweep ends.
  task automatic start_case(input string name, input int gaps, input int readiness, input bit with_reset = 1'b1);
    realtime fall_time;
    drive_enable = 1'b0;
    out_enable = 1'b0;
    fall_time = $realtime;
    @(posedge clk);
    if (with_reset && rst_n === 1'b1)
      drop_rst_n(fall_time);
    wait_cycles(2);
    if (name == "")
      load_status_probe();
    else
      load_case(name);
    gap_pct = gaps;
    ready_pct = readiness;
    restart_stream();
    out_enable = 1'b1;
    if (with_reset)
      release_rst_n(fall_time, RESET_MIN_CYCLES + random_below(8));
  endtask

  task automatic finish_case(input int readiness);
    longint limit;
    int budget;
    budget = 6000 + 4 * in_length * 100 / (100 - gap_pct) + 4 * out_length * 100 / (readiness < 10 ? 10 : readiness);
    limit = cycle + longint'(budget);
    while (in_taken < in_length || out_received < out_length) begin
      @(posedge clk);
      if (cycle > limit)
        fail($sformatf("case %s stalled: %0d of %0d beats in, %0d of %0d beats out", case_name, in_taken, in_length, out_received, out_length));
    end
    wait_cycles(64);
    note($sformatf("case %s matched: %0d beats in, %0d beats out, cycle %0d", case_name, in_taken, out_received, cycle));
  endtask

  task automatic run_case(input string name, input int gaps, input int readiness, input bit with_reset = 1'b1);
    start_case(name, gaps, readiness, with_reset);
    finish_case(readiness);
  endtask

  // TAP
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // two steps of tms 1 cover the synchronizer on the release of trst_n
  task automatic tap_after_trst();
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_reset();
    logic ignored;
    repeat (6)
      tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++)
      tap_step(index == 3, instruction[index], captured[index]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic select_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    ir_scan(instruction, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  // From Run-Test/Idle back to it. The capture and update instants are given in clk cycles.
  task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                         output longint capture_cycle, output longint update_cycle);
    logic ignored;
    data_out = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    capture_cycle = cycle;
    for (int index = 0; index < length; index++)
      tap_step(index == length - 1, data_in[index], data_out[index]);
    tap_step(1'b1, 1'b0, ignored);
    update_ps = now_ps() + TCK_PERIOD_PS / 2;
    -> update_entered;
    @(negedge tck);
    update_cycle = cycle;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic check_idcode();
    logic [63:0] value;
    longint capture_cycle;
    longint update_cycle;
    dr_scan(32, 64'h0, value, capture_cycle, update_cycle);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", value[31:0], IDCODE_VALUE));
  endtask

  task automatic check_bypass(input logic [3:0] instruction);
    logic [63:0] value;
    logic [63:0] pattern;
    longint capture_cycle;
    longint update_cycle;
    pattern = {32'h0, random_next()};
    select_instruction(instruction);
    dr_scan(33, pattern, value, capture_cycle, update_cycle);
    if (value[32:0] !== {pattern[31:0], 1'b0})
      fail($sformatf("BYPASS under IR %b shifted %h for %h", instruction, value[32:0], {pattern[31:0], 1'b0}));
  endtask

  task automatic write_control(input logic [1:0] levels, output longint update_cycle);
    logic [63:0] value;
    longint capture_cycle;
    select_instruction(IR_BIST_CTRL);
    dr_scan(2, {62'h0, levels}, value, capture_cycle, update_cycle);
    if (value[1:0] !== control_levels)
      fail($sformatf("BIST_CTRL captured %b, expected the levels %b", value[1:0], control_levels));
    control_levels = levels;
  endtask

  // A status read that leaves the shift after two bits when done is 0.
  task automatic read_status(input bit full, output logic [22:0] status, output longint capture_cycle);
    logic ignored;
    logic bit_value;
    status = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    capture_cycle = cycle;
    tap_step(1'b0, 1'b0, bit_value);
    status[0] = bit_value;
    if (!full && bit_value !== 1'b1) begin
      tap_step(1'b1, 1'b0, bit_value);
      status[1] = bit_value;
    end else begin
      for (int index = 1; index < STATUS_BITS; index++) begin
        tap_step(index == STATUS_BITS - 1, 1'b0, bit_value);
        status[index] = bit_value;
      end
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    if ($isunknown(status))
      fail($sformatf("BIST_STATUS read unknown bits %b", status));
    if (status[0] !== 1'b1 && status[22:1] !== '0)
      fail($sformatf("BIST_STATUS shows fields %h without done", status[22:1]));
    if (status[22] !== 1'b0)
      fail("BIST_STATUS bit 22 is set");
  endtask

  function automatic string status_text(input logic [22:0] status);
    return $sformatf("done %0d pass %0d macro %0d address %0d background %0d element %0d",
                     status[0], status[1], status[6:2], status[14:7], status[18:15], status[21:19]);
  endfunction

  task automatic check_passed(input logic [22:0] status);
    if (status[1] !== 1'b1 || status[21:2] !== '0)
      fail({"BIST did not pass cleanly: ", status_text(status)});
  endtask

  task automatic check_aborted(input logic [22:0] status);
    if (status[1] !== 1'b0 || int'(status[6:2]) != ABORT_MACRO)
      fail({"aborted BIST run reads ", status_text(status)});
  endtask

  function automatic bit status_expected(input logic [22:0] status);
    return sram_test_pkg::status_matches(status, '{expect_macro, expect_address, expect_background, expect_element});
  endfunction

  function automatic string expected_text();
    return $sformatf("macro %0d address %0d background %0d element %0d",
                     expect_macro, expect_address, expect_background, expect_element);
  endfunction

  task automatic check_expected_fail(input logic [22:0] status);
    if (!status_expected(status))
      fail($sformatf("BIST status %s, expected a failure of %s", status_text(status), expected_text()));
  endtask

  function automatic void read_expectation(input string text);
    sram_test_pkg::expected_status_t values;
    string problem;
    problem = sram_test_pkg::read_expected_status(text, values);
    if (problem != "")
      fail({"expected status: ", problem});
    expect_macro = values[0];
    expect_address = values[1];
    expect_background = values[2];
    expect_element = values[3];
  endfunction

  // Poll until done. The streams must stay closed while the run goes on.
  task automatic poll_done(input int cycles, input longint start_cycle, output logic [22:0] status, output longint capture_cycle);
    longint limit;
    limit = cycle + longint'(cycles);
    select_instruction(IR_BIST_STATUS);
    do begin
      if (cycle > limit)
        fail($sformatf("BIST not done within %0d cycles", cycles));
      read_status(1'b0, status, capture_cycle);
      if (status[0] !== 1'b1 && cycle > start_cycle + 64 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        fail("a stream is open while BIST runs");
    end while (status[0] !== 1'b1);
  endtask

  task automatic trst_pulse();
    #(random_below(TCK_PERIOD_PS) * 1ps);
    trst_n = 1'b0;
    #(TCK_PERIOD_PS * 1ps);
    trst_n = 1'b1;
    control_levels = 2'b00;
    tap_after_trst();
  endtask

  // Status commands through the streams show that the datapath is out of reset and not held by BIST.
  task automatic check_streams_idle();
    wait_streams_open(SWEEP_CYCLES + 200, "the streams to open after reset");
    run_case("", 0, 100, 1'b0);
    wait_cycles(1500);
    run_case("", 0, 100, 1'b0);
  endtask

  // TESTS
  task automatic test_throughput(input bit peak);
    longint cycles;
    longint percent;
    power_on();
    start_case(peak ? "peak" : "workload", 0, 100);
    meter_first = -1;
    meter_last = -1;
    for (int index = 0; index < in_length; index++)
      if (is_data_beat(in_mem[index])) begin
        if (meter_first < 0)
          meter_first = index;
        meter_last = index;
      end
    if (peak) begin
      int index;
      index = meter_first;
      while (index <= meter_last && !(is_data_beat(in_mem[index]) && in_mem[index][288] === 1'b1))
        index++;
      meter_first = index + 1;
    end
    meter_values = 0;
    meter_first_cycle = -1;
    meter_last_cycle = -1;
    meter_enable = 1'b1;
    finish_case(100);
    meter_enable = 1'b0;
    if (meter_first_cycle < 0)
      fail("no data beat was measured");
    cycles = meter_last_cycle - meter_first_cycle + 1;
    percent = 100 * meter_values / (LANE_COUNT * cycles);
    note($sformatf("%0d values in %0d cycles", meter_values, cycles));
    if (peak) begin
      $display("FIGURE peak_lane_pct %0d", percent);
      if (percent < 100)
        fail($sformatf("peak rate %0d%%, expected 100%%", percent));
    end else begin
      $display("FIGURE sustained_lane_pct %0d", percent);
      if (percent < SUSTAINED_MIN_PCT)
        fail($sformatf("sustained rate %0d%%, expected at least %0d%%", percent, SUSTAINED_MIN_PCT));
    end
  endtask

  // An abort that reaches the engine in the idle cycles before a background
  // change must report the first operation of the new background. tck is held
  // low once in Run-Test/Idle so that the abort's Update-DR lands in the middle
  // of the clk cycle that puts its level on the way to the second idle cycle.
  // Start and abort pass the same synchronizer, so the distance is exact.
  task automatic abort_between_backgrounds(input int next_background, input longint start_update_ps);
    localparam longint MarchOps = 14 * 256;
    localparam longint IdleCycles = 3;
    localparam longint ScanPs = longint'(TCK_PERIOD_PS) * 13 / 2;   // Run-Test/Idle to Update-DR of a DR scan of 2 bits
    logic [22:0] status;
    logic [63:0] value;
    logic ignored;
    longint capture_cycle;
    longint update_cycle;
    longint start_edge;
    longint abort_ps;
    longint scan_ps;
    longint steps;
    longint distance;

    // the idle cycles before background b end its first b x (MarchOps + IdleCycles) march cycles
    distance = longint'(next_background) * (MarchOps + IdleCycles) - 1;
    start_edge = clk_rise_after(start_update_ps, 1);
    abort_ps = start_edge + distance * longint'(period_ps) - longint'(period_ps / 2);
    scan_ps = abort_ps - ScanPs - now_ps();
    steps = scan_ps / TCK_PERIOD_PS;
    if (steps < 1)
      fail("abort between backgrounds: the scan cannot start in time");
    tck_hold_ps = scan_ps - steps * TCK_PERIOD_PS;
    repeat (steps)
      tap_step(1'b0, 1'b0, ignored);
    dr_scan(2, 64'h3, value, capture_cycle, update_cycle);
    if (value[1:0] !== control_levels)
      fail($sformatf("BIST_CTRL captured %b, expected the levels %b", value[1:0], control_levels));
    control_levels = 2'b11;
    if (update_ps != abort_ps)
      fail($sformatf("abort between backgrounds: Update-DR at %0d ps, aimed at %0d ps", update_ps, abort_ps));
    poll_done(3000, update_cycle, status, capture_cycle);
    read_status(1'b1, status, capture_cycle);
    check_aborted(status);
    if (int'(status[18:15]) != next_background || status[21:19] !== 3'd0 || status[14:7] !== 8'd0)
      fail($sformatf("abort in the idle cycles before background %0d reads %s, expected background %0d, element 0, address 0",
                     next_background, status_text(status), next_background));
    wait_streams_open(SWEEP_CYCLES + 400, "the streams to open after the aborted run");
    note($sformatf("abort before background %0d: %s", next_background, status_text(status)));
  endtask

  task automatic test_bist();
    logic [22:0] status;
    longint capture_cycle;
    longint update_cycle;
    int abort_backgrounds [2] = '{1, 3};
    longint bist_cycles;

    power_on();
    start_case("", 0, 100);
    finish_case(100);

    // identification and bypass
    check_idcode();
    tap_reset();
    check_idcode();
    select_instruction(IR_IDCODE);
    check_idcode();
    check_bypass(IR_BYPASS);
    check_bypass(IR_UNUSED);
    write_control(2'b00, update_cycle);
    select_instruction(IR_BIST_STATUS);
    read_status(1'b1, status, capture_cycle);
    if (status !== '0)
      fail({"status after reset: ", status_text(status)});
    note("IDCODE, BYPASS and status after reset checked");

    // start, then abort
    bist_window = 1'b1;
    write_control(2'b01, update_cycle);
    write_control(2'b01, update_cycle);
    wait_cycles(300);
    select_instruction(IR_BIST_STATUS);
    read_status(1'b1, status, capture_cycle);
    if (status[0] !== 1'b0 || s_axis_tready !== 1'b0)
      fail({"BIST does not run after start: ", status_text(status)});
    write_control(2'b11, update_cycle);
    poll_done(3000, update_cycle, status, capture_cycle);
    read_status(1'b1, status, capture_cycle);
    check_aborted(status);
    wait_streams_open(SWEEP_CYCLES + 400, "the streams to open after the aborted run");
    bist_window = 1'b0;
    write_control(2'b00, update_cycle);
    note({"start then abort: ", status_text(status)});

    // aborts between backgrounds
    foreach (abort_backgrounds[index]) begin
      bist_window = 1'b1;
      write_control(2'b01, update_cycle);
      abort_between_backgrounds(abort_backgrounds[index], update_ps);
      bist_window = 1'b0;
      write_control(2'b00, update_cycle);
    end

    // rst_n clears done alone
    pulse_rst_n(RESET_MIN_CYCLES);
    check_streams_idle();
    select_instruction(IR_BIST_STATUS);
    read_status(1'b1, status, capture_cycle);
    if (status !== '0)
      fail({"status after rst_n: ", status_text(status)});

    // start and abort in one Update-DR
    bist_window = 1'b1;
    write_control(2'b11, update_cycle);
    wait_cycles(1000);
    select_instruction(IR_BIST_STATUS);
    read_status(1'b1, status, capture_cycle);
    if (status[0] === 1'b1) begin
      check_aborted(status);
      note({"start with abort: aborted run, ", status_text(status)});
    end else begin
      note("start with abort: no run");
    end
    wait_streams_open(SWEEP_CYCLES + 400, "the streams to open after start with abort");
    bist_window = 1'b0;
    write_control(2'b00, update_cycle);

    // full run, started with a configured chunk still open
    run_case("open_chunk", 0, 100, 1'b0);
    bist_window = 1'b1;
    write_control(2'b01, update_cycle);
    poll_done(int'(BIST_CYCLE_LIMIT) + 5000, update_cycle, status, capture_cycle);
    bist_cycles = capture_cycle - update_cycle;
    read_status(1'b1, status, capture_cycle);
    check_passed(status);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles >= BIST_CYCLE_LIMIT)
      fail($sformatf("BIST took %0d cycles, the limit is %0d", bist_cycles, BIST_CYCLE_LIMIT));
    wait_streams_open(SWEEP_CYCLES + 400, "the streams to open after BIST");
    bist_window = 1'b0;
    note({"full run: ", status_text(status)});

    // the open chunk is lost, so the next one starts from defaults and generation 0
    run_case("fresh_chunk", 0, 100, 1'b0);

    // rst_n after the run, with start still 1
    pulse_rst_n(RESET_MIN_CYCLES);
    check_streams_idle();
    select_instruction(IR_BIST_STATUS);
    read_status(1'b1, status, capture_cycle);
    if (status !== '0)
      fail({"status after rst_n with start held: ", status_text(status)});
    note("rst_n after the run with start held started nothing");

    // rst_n during a run, with start still 1
    write_control(2'b00, update_cycle);
    bist_window = 1'b1;
    write_control(2'b01, update_cycle);
    wait_cycles(2000);
    if (s_axis_tready !== 1'b0)
      fail("BIST did not take the streams");
    bist_window = 1'b0;
    pulse_rst_n(RESET_MIN_CYCLES);
    check_streams_idle();
    select_instruction(IR_BIST_STATUS);
    read_status(1'b1, status, capture_cycle);
    if (status !== '0)
      fail({"status after rst_n during a run: ", status_text(status)});
    write_control(2'b00, update_cycle);
    note("rst_n during a run with start held ended it and started nothing");
  endtask

  // One failing run with trst_n in the middle, then rst_n at a seeded instant
  // around the capture of a status read. The first status read after the run
  // is returned. Later reads must show that status until rst_n clears it.
  task automatic bist_fault_run(output logic [22:0] result);
    logic [22:0] status;
    longint capture_cycle;
    longint update_cycle;
    longint run_cycles;
    longint start_cycle;
    int delay_ps;

    // failing run with trst_n in the middle
    bist_window = 1'b1;
    write_control(2'b01, start_cycle);
    wait_cycles(random_range(4000, 24000));
    trst_pulse();
    note($sformatf("trst_n pulsed at cycle %0d of the run", cycle - start_cycle));
    check_idcode();
    write_control(2'b00, update_cycle);
    if (s_axis_tready !== 1'b0)
      fail("the streams opened after trst_n, so the run was aborted");
    poll_done(int'(BIST_CYCLE_LIMIT) + 5000, start_cycle, status, capture_cycle);
    run_cycles = capture_cycle - start_cycle;
    read_status(1'b1, status, capture_cycle);
    result = status;
    note($sformatf("failing run: %s after %0d cycles", status_text(status), run_cycles));
    wait_streams_open(SWEEP_CYCLES + 400, "the streams to open after BIST");
    bist_window = 1'b0;

    // rst_n at a seeded instant around the capture of a status read
    delay_ps = random_below(6 * TCK_PERIOD_PS);
    note($sformatf("rst_n falls %0d ps after the status read starts", delay_ps));
    fork
      begin
        #(delay_ps * 1ps);
        rst_n = 1'b0;
        #(RESET_MIN_CYCLES * period_ps * 1ps);
        rst_n = 1'b1;
      end
      read_status(1'b1, status, capture_cycle);
    join
    if (status[0] === 1'b1 && status !== result)
      fail($sformatf("status changed to %s before rst_n", status_text(status)));
    for (int index = 0; index < 4; index++) begin
      read_status(1'b1, status, capture_cycle);
      if (status[0] === 1'b1 && status !== result)
        fail($sformatf("status changed to %s before rst_n", status_text(status)));
    end
    if (status !== '0)
      fail({"status after rst_n: ", status_text(status)});
    check_streams_idle();
  endtask

  task automatic test_bist_fault();
    logic [22:0] status;
    power_on();
    start_case("", 0, 100);
    finish_case(100);
    check_idcode();
    bist_fault_run(status);
    check_expected_fail(status);
  endtask

  // PLANTED FAULTS
  // Each fault is a setting in the +sram_fault syntax and the status that its
  // BIST run must read back, both as derived in the BIST note.
  task automatic add_fault(input string setting, input string status);
    fault_settings.push_back(setting);
    fault_statuses.push_back(status);
  endtask

  task automatic planted_faults(input int group);
    case (group)
      1: begin
        add_fault("u_probe.gen_bank[3].u_bank.u_key.u_macro:sa1:17:5", "3:17:0:1");
        add_fault("u_page.u_heap.gen_macro[3].u_sram.u_macro:sa0:150:90", "19:150:0:1");
        add_fault("u_probe.gen_bank[5].u_bank.u_index.u_macro:tff:201:21", "13:201:0:2");
        add_fault("u_page.u_heap.gen_macro[1].u_sram.u_macro:cfin:40:7:41:7", "17:41:0:1");
        add_fault("u_page.u_index.gen_macro[0].u_sram.u_macro:adf:100:0:200:0", "24:200:0:1");
      end
      2: begin
        add_fault("u_probe.gen_bank[5].u_bank.u_key.u_macro:cfin:90:140:90:141", "5:90:0:1");
        add_fault("u_page.u_replay.gen_slot[0].gen_macro[1].u_sram.u_macro:cfin:170:65:170:64:fall", "21:170:0:2");
        add_fault("u_probe.gen_bank[6].u_bank.u_key.u_macro:cfid:45:161:45:160:rise:1", "6:45:8:1");
        add_fault("u_page.u_index.gen_macro[1].u_sram.u_macro:cfid:120:35:120:36:fall:0", "25:120:6:2");
      end
      default: fail($sformatf("no planted faults in group %0d", group));
    endcase
  endtask

  // Every fault of the group in turn, one BIST run each. A fault that reads
  // back another status is reported and the group goes on, so that one run
  // shows every result.
  task automatic test_bist_faults(input int group);
    logic [22:0] status;
    int misses;

    planted_faults(group);
    power_on();
    start_case("", 0, 100);
    finish_case(100);
    misses = 0;
    foreach (fault_settings[index]) begin
      sram_test_pkg::plant_fault(fault_settings[index]);
      read_expectation(fault_statuses[index]);
      if (index > 0)
        select_instruction(IR_IDCODE);
      check_idcode();
      bist_fault_run(status);
      if (status_expected(status)) begin
        note($sformatf("fault %0d, %s: %s as expected", index + 1, fault_settings[index], status_text(status)));
      end else begin
        note($sformatf("fault %0d, %s: %s, expected %s", index + 1, fault_settings[index], status_text(status),
                       expected_text()));
        misses++;
      end
    end
    sram_test_pkg::plant_fault("");
    if (misses > 0)
      fail($sformatf("%0d of %0d planted faults read back another status", misses, fault_settings.size()));
  endtask

  typedef enum int {INPUT_TAKEN, INPUT_IDLE, OUTPUT_TAKEN, OUTPUT_WAITING, INPUT_WAITING, DURING_SWEEP, BOTH_RESETS} reset_phase_t;

  task automatic reset_episode(input reset_phase_t phase);
    realtime fall_time;
    int low_cycles;
    int warmup;
    bit found;
    int taken_before;
    int received_before;
    string where;

    // traffic for this phase
    gap_pct = (phase == INPUT_IDLE) ? 50 : random_below(2) * 20;
    ready_pct = (phase == INPUT_WAITING) ? 0 : (phase == OUTPUT_WAITING) ? 30 : 100;
    warmup = random_range(8, 160);

    if (phase == DURING_SWEEP) begin
      if (!reset_window || release_edges > SWEEP_CYCLES / 2) begin
        pulse_rst_n(RESET_MIN_CYCLES);
        restart_stream();
      end
      wait_cycles(random_range(16, SWEEP_CYCLES / 2));
      found = s_axis_tready === 1'b0 && s_axis_tvalid === 1'b1;
    end else begin
      wait_streams_open(SWEEP_CYCLES + 200, "the streams to open");
      wait_cycles(warmup);
      if (phase == OUTPUT_TAKEN || phase == OUTPUT_WAITING)
        for (int index = 0; index < 4000 && out_received < 1 + warmup % 8; index++)
          @(posedge clk);
      found = 1'b0;
      for (int index = 0; index < 4000 && !found; index++) begin
        @(posedge clk);
        case (phase)
          INPUT_TAKEN, BOTH_RESETS: found = s_axis_tvalid && s_axis_tready === 1'b1;
          INPUT_IDLE: found = !s_axis_tvalid;
          OUTPUT_TAKEN: found = m_axis_tvalid === 1'b1 && m_axis_tready;
          OUTPUT_WAITING: found = m_axis_tvalid === 1'b1 && !m_axis_tready;
          INPUT_WAITING: found = s_axis_tvalid && s_axis_tready === 1'b0;
          default: found = 1'b1;
        endcase
      end
    end
    if (!found)
      fail($sformatf("the phase %s was not reached", phase.name()));
    taken_before = in_taken;
    received_before = out_received;

    // reset from this edge
    low_cycles = random_below(2) == 0 ? RESET_MIN_CYCLES : random_range(RESET_MIN_CYCLES, 16);
    drop_rst_n(fall_time);
    fork
      begin
        wait_cycles(3);
        restart_stream();
        release_rst_n(fall_time, low_cycles);
      end
      if (phase == BOTH_RESETS) begin
        trst_n = 1'b0;
        #(TCK_PERIOD_PS * 1ps);
        trst_n = 1'b1;
        control_levels = 2'b00;
      end
    join
    where = $sformatf("rst_n low %0d cycles from %s", low_cycles, phase.name());
    if (phase == BOTH_RESETS) begin
      tap_after_trst();
      check_idcode();
      where = {where, ", trst_n with it"};
    end
    note($sformatf("%s: %0d beats taken, %0d beats out before it", where, taken_before, received_before));
  endtask

  // test_mode with scan_en low in the middle of traffic. No stream behaviour is
  // defined while test_mode is high or after it falls, so the outputs go
  // unchecked from the rise until rst_n has acted.
  task automatic test_mode_episode();
    realtime fall_time;
    longint  limit;
    int      lead_beats;
    int      window_cycles;
    int      taken_before;
    int      sent_beats;

    // traffic up to a seeded beat
    gap_pct = 0;
    ready_pct = 100;
    wait_streams_open(SWEEP_CYCLES + 200, "the streams to open before test_mode");
    lead_beats = in_taken + random_range(16, 256);
    limit = cycle + 4000;
    while (in_taken < lead_beats) begin
      @(posedge clk);
      if (cycle > limit)
        fail($sformatf("only %0d of %0d beats taken before test_mode", in_taken, lead_beats));
    end

    // test_mode high between clk edges
    window_cycles = random_range(TEST_MODE_CYCLES, TEST_MODE_CYCLES + TEST_MODE_CYCLES / 4);
    taken_before = in_taken;
    sent_beats = 0;
    @(negedge clk);
    test_window = 1'b1;
    out_enable = 1'b0;
    test_mode = 1'b1;
    sram_test_pkg::test_mode_watch = 1'b1;
    repeat (window_cycles) begin
      @(posedge clk);
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        sent_beats++;
    end
    @(negedge clk);
    test_mode = 1'b0;
    sram_test_pkg::test_mode_watch = 1'b0;
    note($sformatf("test_mode high for %0d cycles from input beat %0d: %0d beats taken, %0d beats sent",
                   window_cycles, taken_before, in_taken - taken_before, sent_beats));

    // rst_n from the state that test mode left, then the stream from its start
    wait_cycles(random_range(1, 8));
    drop_rst_n(fall_time);
    wait_cycles(3);
    restart_stream();
    out_enable = 1'b1;
    release_rst_n(fall_time, RESET_MIN_CYCLES);
    test_window = 1'b0;
  endtask

  task automatic test_resets();
    reset_phase_t order [7];

    power_on_minimum();
    crossing_cases(crossing_reset == "trst_n");
    start_case("workload", 0, 100);
    order = '{INPUT_TAKEN, OUTPUT_TAKEN, DURING_SWEEP, INPUT_IDLE, OUTPUT_WAITING, INPUT_WAITING, BOTH_RESETS};
    for (int index = 6; index > 0; index--) begin
      int other;
      reset_phase_t swap;
      other = random_below(index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    foreach (order[index])
      reset_episode(order[index]);
    test_mode_episode();

    // whole chunk after the last reset, with trst_n pulses in its traffic
    gap_pct = 0;
    ready_pct = 100;
    fork
      finish_case(100);
      begin
        repeat (2) begin
          wait_cycles(random_range(200, 900));
          trst_pulse();
          check_idcode();
          note($sformatf("trst_n pulsed during traffic, %0d beats taken", in_taken));
        end
      end
    join
  endtask

  // CROSSING CASES
  // rst_n or trst_n at its minimum length, placed in each cycle of the start and
  // abort levels' passage into clk and of the done passage into tck.
  typedef enum int {START_PASSAGE, ABORT_PASSAGE, DONE_PASSAGE} passage_t;

  localparam int ABORT_DONE_EDGES = 12;  // synchronizer and edge register 3, drain and result 9

  // status probe presented while rst_n is low, so that it waits in the first cycle after the release
  task automatic arm_probe();
    drive_enable = 1'b0;
    out_enable = 1'b0;
    load_status_probe();
    gap_pct = 0;
    ready_pct = 100;
    restart_stream();
    out_enable = 1'b1;
  endtask

  task automatic reset_pulse(input bit tap_side, input longint fall_ps);
    if (fall_ps <= now_ps())
      fail($sformatf("reset instant %0d ps already passed", fall_ps));
    #((fall_ps - now_ps()) * 1ps);
    if (tap_side) begin
      trst_n = 1'b0;
      #(TCK_PERIOD_PS * 1ps);
      tms = 1'b0;
      trst_n = 1'b1;
      control_levels = 2'b00;
    end else begin
      rst_n = 1'b0;
      #(2 * period_ps * 1ps);
      arm_probe();
      #((RESET_MIN_CYCLES - 2) * period_ps * 1ps);
      rst_n = 1'b1;
    end
  endtask

  // The first access after trst_n. tms is low from the release, the synchronizer
  // keeps the TAP in Test-Logic-Reset for two rising edges of tck, the third takes
  // it to Run-Test/Idle and the IDCODE read starts at the fourth.
  task automatic tap_first_access();
    repeat (3) @(posedge tck);
    check_idcode();
  endtask

  // Window for the reset's fall. The level changes at level_ps. Start and abort
  // places are clk cycles around the change, from the one in which rst_n falls
  // and is released before it to cycle 3. Done places are the tck cycle of its
  // rise, before and after it, and the two cycles of its synchronizer.
  function automatic int first_clk_cycle(input bit tap_side);
    return tap_side ? -1 : -1 - RESET_MIN_CYCLES;
  endfunction

  task automatic passage_window(input passage_t passage, input int place, input longint level_ps,
                                output longint low, output longint high);
    longint first_clk;
    longint done_ps;
    longint first_tck;
    first_clk = clk_rise_after(level_ps, 1);
    if (passage != DONE_PASSAGE) begin
      low = (place == -1) ? first_clk - period_ps : (place == 0) ? level_ps : first_clk + longint'(place - 1) * period_ps;
      high = (place == -1) ? level_ps : first_clk + longint'(place) * period_ps;
      if (place < -1) begin
        low = first_clk + longint'(place) * period_ps;
        high = low + period_ps;
      end
    end else begin
      done_ps = clk_rise_after(level_ps, ABORT_DONE_EDGES);
      first_tck = tck_rise_after(done_ps, 1);
      case (place)
        0: begin
          low = clk_rise_after(level_ps, 3);
          high = done_ps - 3 * period_ps;
          if (first_tck - TCK_PERIOD_PS > low && first_tck - TCK_PERIOD_PS < high)
            low = first_tck - TCK_PERIOD_PS;
        end
        1: begin
          low = done_ps;
          high = first_tck;
        end
        default: begin
          low = first_tck + (place - 2) * TCK_PERIOD_PS;
          high = low + TCK_PERIOD_PS;
        end
      endcase
    end
  endtask

  function automatic string place_text(input passage_t passage, input int place);
    if (passage != DONE_PASSAGE)
      return $sformatf("clk cycle %0d of the level change", place);
    if (place == 0)
      return "before done rises";
    if (place == 1)
      return "after done rises";
    return $sformatf("tck cycle %0d of the done synchronizer", place - 1);
  endfunction

  // An aborted run shows that the engine still starts and stops.
  task automatic abort_check(input logic [1:0] levels);
    logic [22:0] status;
    longint capture_cycle;
    longint update_cycle;
    if (levels[0] === 1'b1)
      write_control(2'b00, update_cycle);
    write_control(2'b01, update_cycle);
    wait_cycles(100);
    if (s_axis_tready !== 1'b0)
      fail("no BIST run after start was written 0 and then 1");
    write_control(2'b11, update_cycle);
    poll_done(3000, update_cycle, status, capture_cycle);
    read_status(1'b1, status, capture_cycle);
    check_aborted(status);
  endtask

  task automatic crossing_case(input bit tap_side, input passage_t passage, input int place);
    logic [22:0] status;
    logic [22:0] status_before;
    logic [1:0]  levels;
    longint      capture_cycle;
    longint      update_cycle;
    longint      low;
    longint      high;
    longint      fall;
    bit          running;
    string       where;

    where = tap_side ? "trst_n" : "rst_n";
    case (passage)
      START_PASSAGE: where = {where, " in the start passage, "};
      ABORT_PASSAGE: where = {where, " in the abort passage, "};
      default: where = {where, " in the done passage, "};
    endcase
    where = {where, place_text(passage, place)};
    bist_window = 1'b1;
    if (passage == START_PASSAGE) begin
      select_instruction(IR_BIST_STATUS);
      read_status(1'b1, status_before, capture_cycle);
    end else begin
      write_control(2'b01, update_cycle);
      wait_cycles(200);
      if (s_axis_tready !== 1'b0)
        fail({where, ": BIST did not start"});
    end

    // level change with the reset around it
    levels = (passage == START_PASSAGE) ? 2'b01 : 2'b11;
    fork
      write_control(levels, update_cycle);
      begin
        @(update_entered);
        passage_window(passage, place, update_ps, low, high);
        fall = instant_between(low, high);
        reset_pulse(tap_side, fall);
      end
    join

    if (!tap_side) begin

      // rst_n: the probe waits from the first cycle after the release, no run survives
      // and none starts, done reads 0
      finish_case(100);
      select_instruction(IR_BIST_STATUS);
      read_status(1'b1, status, capture_cycle);
      if (status !== '0)
        fail({where, ": status after rst_n reads ", status_text(status)});
      abort_check(levels);
      note({where, ": run stopped or never started, done cleared"});
    end else begin

      // trst_n: a start or abort cut short acts when the clk side sampled it; a cut
      // before the update is lost; trst_n itself starts and aborts nothing
      tap_first_access();
      running = s_axis_tready === 1'b0;
      select_instruction(IR_BIST_STATUS);
      read_status(1'b1, status, capture_cycle);
      if (running && status !== '0)
        fail({where, ": a run goes on but status reads ", status_text(status)});
      if (!running && passage == START_PASSAGE && status !== status_before)
        fail({where, ": no run began but status changed to ", status_text(status)});
      if (!running && passage != START_PASSAGE) begin
        if (status[0] !== 1'b1)
          fail({where, ": the run ended but status reads ", status_text(status)});
        check_aborted(status);
      end
      case (passage)
        START_PASSAGE: begin
          if (place == -1 && running)
            fail({where, ": a start cut before its update began a run"});
          if (place >= 2 && !running)
            fail({where, ": a start seen by the clk side began no run"});
        end
        ABORT_PASSAGE: begin
          if (place == -1 && !running)
            fail({where, ": an abort cut before its update ended the run"});
          if (place >= 2 && running)
            fail({where, ": an abort seen by the clk side did not end the run"});
        end
        default: begin
          if (running)
            fail({where, ": the aborted run still holds the streams"});
        end
      endcase
      if (running) begin
        wait_cycles(500);
        if (s_axis_tready !== 1'b0)
          fail({where, ": the run ended by itself"});
        write_control(2'b10, update_cycle);
        poll_done(3000, update_cycle, status, capture_cycle);
        read_status(1'b1, status, capture_cycle);
        check_aborted(status);
      end
      if (running)
        note({where, ": the run went on until aborted"});
      else if (passage == START_PASSAGE)
        note({where, ": no run began"});
      else
        note({where, ": done read with the aborted result"});
    end

    wait_streams_open(SWEEP_CYCLES + 400, {where, ": the streams to open"});
    bist_window = 1'b0;
    write_control(2'b00, update_cycle);
  endtask

  task automatic crossing_cases(input bit tap_side);
    for (int place = first_clk_cycle(tap_side); place <= 3; place++)
      crossing_case(tap_side, START_PASSAGE, place);
    for (int place = first_clk_cycle(tap_side); place <= 3; place++)
      crossing_case(tap_side, ABORT_PASSAGE, place);
    for (int place = 0; place < 4; place++)
      crossing_case(tap_side, DONE_PASSAGE, place);
  endtask

  // Both resets together at their minimum lengths, from the start state that the
  // simulator gives, with a stream beat and a TAP access waiting at each release.
  task automatic power_on_minimum();
    logic [22:0] status;
    longint      capture_cycle;
    longint      fall;
    // The design's assertions judge a start state that no reset has cleared, so
    // they stay off until the synchronized reset has acted.
    $assertoff;
    rst_n = 1'b1;
    trst_n = 1'b1;
    tms = 1'b0;
    fall = instant_between(clk_rise_after(0, 4), clk_rise_after(0, 12));
    fork
      begin
        #(fall * 1ps);
        wait_cycles(RESET_MIN_CYCLES);
        checks_armed = 1'b1;
        $asserton;
      end
      reset_pulse(1'b0, fall);
      reset_pulse(1'b1, fall);
    join
    tap_first_access();
    finish_case(100);
    select_instruction(IR_BIST_STATUS);
    read_status(1'b1, status, capture_cycle);
    if (status !== '0)
      fail({"status after both resets reads ", status_text(status)});
    note("both resets at their minimum lengths: stream beat and TAP access taken");
  endtask

  // Groups of a chunk in plain mode bypass the table, so they must flow at the lane rate.
  // The meter starts at the third page after the last CONFIGURE, once the fallback is decided.
  task automatic run_plain_rate_case(input string name);
    longint cycles;
    longint percent;
    int pages;
    start_case(name, 0, 100);
    meter_first = -1;
    meter_last = -1;
    pages = -1;
    for (int index = 0; index < in_length; index++) begin
      if (!is_data_beat(in_mem[index]) && in_mem[index][7:0] == 8'h01) begin
        pages = 0;
        meter_first = -1;
      end else if (is_data_beat(in_mem[index]) && pages >= 0) begin
        if (pages >= 2) begin
          if (meter_first < 0)
            meter_first = index;
          meter_last = index;
        end
        if (in_mem[index][288] === 1'b1)
          pages++;
      end
    end
    if (meter_first < 0)
      fail({"no plain pages to measure in case ", name});
    meter_values = 0;
    meter_first_cycle = -1;
    meter_last_cycle = -1;
    meter_enable = 1'b1;
    finish_case(100);
    meter_enable = 1'b0;
    cycles = meter_last_cycle - meter_first_cycle + 1;
    percent = 100 * meter_values / (LANE_COUNT * cycles);
    note($sformatf("plain pages: %0d values in %0d cycles", meter_values, cycles));
    $display("FIGURE plain_lane_pct %0d", percent);
    if (percent < PLAIN_MIN_PCT)
      fail($sformatf("plain rate %0d%%, expected %0d%%", percent, PLAIN_MIN_PCT));
  endtask

  // The output is held back in the slot and chunk-end cases, so that decided pages wait to be sent.
  task automatic test_cases(input string names [$], input int gaps, input int readiness);
    power_on();
    foreach (names[index])
      if (names[index] == "runs")
        run_plain_rate_case(names[index]);
      else if (names[index] == "slot_free" || names[index] == "chunk_end_hold")
        run_case(names[index], gaps, 25);
      else
        run_case(names[index], gaps, readiness);
  endtask

  // MAIN
  initial begin
    string fault_text;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset=%s", crossing_reset));
    void'($value$plusargs("group=%d", fault_group));
    if (crossing_reset != "rst_n" && crossing_reset != "trst_n")
      fail({"+reset takes rst_n or trst_n, not ", crossing_reset});
    period_ps = int'(period_ns * 1000.0);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    if ($value$plusargs("expect_fail=%s", fault_text)) begin
      read_expectation(fault_text);
      expect_fail = 1'b1;
    end
    note($sformatf("seed %0d, clk period %0d ps, tck period %0d ps", seed, period_ps, TCK_PERIOD_PS));

    tck_start_ps = 3137 + random_below(TCK_PERIOD_PS);
    fork
      run_clk();
      run_tck();
    join_none

    case (test_name)
      "workload": test_throughput(1'b0);
      "peak": test_throughput(1'b1);
      "bist": if (expect_fail) test_bist_fault(); else test_bist();
      "bist_faults": test_bist_faults(fault_group);
      "resets": test_resets();
      "fallback": test_cases('{"fallback_full", "fallback_limit", "fallback_ratio", "partial", "close_order",
                               "count_load", "slot_free", "chunk_end_hold", "first_fallback"}, 0, 100);
      "table": test_cases('{"same_bucket", "chunks", "write_reuse", "previous_group", "stale_clear",
                            "entry_lifetime"}, 0, 100);
      "configuration": test_cases('{"config", "widths", "runs"}, 0, 100);
      "backpressure": test_cases('{"full_insert", "workload"}, 30, 50);
      default: test_cases('{test_name}, 0, 100);
    endcase

    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

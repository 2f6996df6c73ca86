`timescale 1ns/1ps

module svf_tb;

  localparam real CLK_HALF     = 0.4255;   // 1.175 GHz
  localparam int  RESET_CYCLES = 16;
  localparam int  MAX_BITS     = 256;
  localparam int  IR_BITS      = 4;
  localparam int  STATUS_BITS  = 23;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam real WATCHDOG_NS  = 200000.0;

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

  always #(CLK_HALF) clk = ~clk;

  // TAP STATES
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_DRSELECT, TAP_DRCAPTURE, TAP_DRSHIFT, TAP_DREXIT1, TAP_DRPAUSE,
    TAP_DREXIT2, TAP_DRUPDATE, TAP_IRSELECT, TAP_IRCAPTURE, TAP_IRSHIFT, TAP_IREXIT1,
    TAP_IRPAUSE, TAP_IREXIT2, TAP_IRUPDATE
  } tap_state_t;

  function automatic tap_state_t next_state(tap_state_t state, bit mode);
    case (state)
      TAP_RESET:     return mode ? TAP_RESET    : TAP_IDLE;
      TAP_IDLE:      return mode ? TAP_DRSELECT : TAP_IDLE;
      TAP_DRSELECT:  return mode ? TAP_IRSELECT : TAP_DRCAPTURE;
      TAP_DRCAPTURE: return mode ? TAP_DREXIT1  : TAP_DRSHIFT;
      TAP_DRSHIFT:   return mode ? TAP_DREXIT1  : TAP_DRSHIFT;
      TAP_DREXIT1:   return mode ? TAP_DRUPDATE : TAP_DRPAUSE;
      TAP_DRPAUSE:   return mode ? TAP_DREXIT2  : TAP_DRPAUSE;
      TAP_DREXIT2:   return mode ? TAP_DRUPDATE : TAP_DRSHIFT;
      TAP_DRUPDATE:  return mode ? TAP_DRSELECT : TAP_IDLE;
      TAP_IRSELECT:  return mode ? TAP_RESET    : TAP_IRCAPTURE;
      TAP_IRCAPTURE: return mode ? TAP_IREXIT1  : TAP_IRSHIFT;
      TAP_IRSHIFT:   return mode ? TAP_IREXIT1  : TAP_IRSHIFT;
      TAP_IREXIT1:   return mode ? TAP_IRUPDATE : TAP_IRPAUSE;
      TAP_IRPAUSE:   return mode ? TAP_IREXIT2  : TAP_IRPAUSE;
      TAP_IREXIT2:   return mode ? TAP_IRUPDATE : TAP_IRSHIFT;
      default:       return mode ? TAP_DRSELECT : TAP_IDLE;
    endcase
  endfunction

  // Only the four stable states of SVF are accepted as targets.
  function automatic bit stable_state(string name, output tap_state_t state);
    case (name)
      "RESET":   state = TAP_RESET;
      "IDLE":    state = TAP_IDLE;
      "DRPAUSE": state = TAP_DRPAUSE;
      "IRPAUSE": state = TAP_IRPAUSE;
      default:   return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // Shortest TMS path, trying TMS 0 first. Test-Logic-Reset is always reached
  // by five TMS high, which holds from any state.
  function automatic string tms_path(tap_state_t from, tap_state_t to);
    tap_state_t queue [$];
    int         parent [16];
    bit         parent_mode [16];
    bit         seen [16];
    string      path;
    tap_state_t state;

    path = "";
    if (from == to) begin
      return path;
    end
    if (to == TAP_RESET) begin
      return "11111";
    end
    foreach (seen[index]) begin
      seen[index] = 1'b0;
    end
    seen[from] = 1'b1;
    queue.push_back(from);
    while (queue.size() > 0) begin
      state = queue.pop_front();
      for (int mode = 0; mode < 2; mode++) begin
        tap_state_t next;
        next = next_state(state, bit'(mode));
        if (!seen[next]) begin
          seen[next] = 1'b1;
          parent[next] = int'(state);
          parent_mode[next] = bit'(mode);
          queue.push_back(next);
        end
      end
    end
    for (state = to; state != from; state = tap_state_t'(parent[state])) begin
      path = {parent_mode[state] ? "1" : "0", path};
    end
    return path;
  endfunction

  // PLAYER STATE
  string       svf_file;
  int          line_number = 0;
  int          statement_line = 0;
  int          statements = 0;
  int          scans = 0;
  int          mismatches = 0;
  int          status_mismatches = 0;
  int          status_reads = 0;
  longint      tck_count = 0;
  real         tck_half = 10.0;
  tap_state_t  tap_state = TAP_RESET;
  bit          tap_known = 1'b0;
  tap_state_t  end_ir = TAP_IDLE;
  tap_state_t  end_dr = TAP_IDLE;
  tap_state_t  run_state = TAP_IDLE;
  tap_state_t  run_end = TAP_IDLE;
  bit          run_end_given = 1'b0;
  logic [3:0]  instruction = 'x;
  logic [STATUS_BITS-1:0] last_status = '0;

  int          ir_length = -1;
  int          dr_length = -1;
  logic [MAX_BITS-1:0] ir_tdi;
  logic [MAX_BITS-1:0] dr_tdi;
  logic [MAX_BITS-1:0] ir_mask;
  logic [MAX_BITS-1:0] dr_mask;

  bit          expect_fail = 1'b0;
  sram_test_pkg::expected_status_t expect_fields = '{0, 0, -1, -1};

  // FAILURES
  // A line that cannot be played ends the run at once, because every later
  // expectation depends on the state that it should have left.
  task automatic stop(input string message);
    $error("SVF FAIL: %s line %0d: %s", svf_file, statement_line, message);
    $finish;
  endtask

  // PINS
  // TMS and TDI change a quarter period after the falling edge and TDO is
  // sampled just before the rising edge, as a tester strobes it.
  task automatic clock_tap(input bit mode, input bit data, output logic sampled);
    #(tck_half / 2.0);
    tms = mode;
    tdi = data;
    #(tck_half / 2.0);
    sampled = tdo;
    tck = 1'b1;
    #(tck_half);
    tck = 1'b0;
    tap_state = next_state(tap_state, mode);
    tck_count++;
  endtask

  task automatic move(input tap_state_t target);
    string path;
    logic  ignored;
    if (!tap_known) begin
      stop("TAP state unknown; TRST ON or STATE RESET must come first");
    end
    path = tms_path(tap_state, target);
    for (int index = 0; index < path.len(); index++) begin
      clock_tap(path[index] == "1", 1'b0, ignored);
    end
    if (tap_state != target) begin
      stop($sformatf("path %s ended in %s, not %s", path, tap_state.name(), target.name()));
    end
  endtask

  // TEXT
  function automatic bit blank(byte character);
    return character == " " || character == "\t" || character == "\n" || character == "\r";
  endfunction

  function automatic string strip_comment(string text);
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == "!" || (text[index] == "/" && index + 1 < text.len() && text[index + 1] == "/")) begin
        return text.substr(0, index - 1);
      end
    end
    return text;
  endfunction

  // Words of a statement in capitals. Scan data in parentheses becomes one
  // word that keeps its parentheses, with any white space inside removed.
  task automatic split_words(input string statement, output string words [$]);
    string word;
    string upper;
    int    index;

    words = {};
    word = "";
    upper = statement.toupper();
    index = 0;
    while (index < upper.len()) begin
      if (upper[index] == "(") begin
        if (word != "") begin
          words.push_back(word);
        end
        word = "(";
        index++;
        while (index < upper.len() && upper[index] != ")") begin
          if (upper[index] == "(") begin
            stop("nested parenthesis");
          end
          if (!blank(upper[index])) begin
            word = {word, upper.substr(index, index)};
          end
          index++;
        end
        if (index >= upper.len()) begin
          stop("scan data without ')'");
        end
        words.push_back({word, ")"});
        word = "";
      end else if (upper[index] == ")") begin
        stop("')' without '('");
      end else if (blank(upper[index])) begin
        if (word != "") begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, upper.substr(index, index)};
      end
      index++;
    end
    if (word != "") begin
      words.push_back(word);
    end
  endtask

  function automatic bit decimal(string text);
    if (text.len() == 0 || text.len() > 9) begin
      return 1'b0;
    end
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] < "0" || text[index] > "9") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic read_length(input string text, output int length);
    if (!decimal(text)) begin
      stop($sformatf("'%s' is not a length", text));
    end
    length = text.atoi();
  endtask

  // Hex scan data, lowest digit last. Bits beyond the length must be 0.
  task automatic read_hex(input string word, input int length, output logic [MAX_BITS-1:0] value);
    int digits;
    value = '0;
    if (word.len() < 3 || word[0] != "(" || word[word.len() - 1] != ")") begin
      stop($sformatf("'%s' is not scan data in parentheses", word));
    end
    digits = word.len() - 2;
    if (4 * digits > MAX_BITS) begin
      stop($sformatf("scan data of %0d digits is longer than the player's %0d bits", digits, MAX_BITS));
    end
    for (int digit = 0; digit < digits; digit++) begin
      byte        character;
      logic [3:0] nibble;
      character = word[word.len() - 2 - digit];
      if (character >= "0" && character <= "9") begin
        nibble = 4'(character - "0");
      end else if (character >= "A" && character <= "F") begin
        nibble = 4'(character - "A" + 10);
      end else begin
        stop($sformatf("'%c' is not a hex digit", character));
      end
      value[4 * digit +: 4] = nibble;
    end
    for (int index = length; index < MAX_BITS; index++) begin
      if (value[index] !== 1'b0) begin
        stop($sformatf("scan data %s has bits beyond the length %0d", word, length));
      end
    end
  endtask

  function automatic string hex_text(logic [MAX_BITS-1:0] value, int length);
    string text;
    text = "";
    for (int digit = (length + 3) / 4 - 1; digit >= 0; digit--) begin
      logic [3:0] nibble;
      nibble = value[4 * digit +: 4];
      for (int index = 0; index < 4; index++) begin
        if (4 * digit + index >= length) begin
          nibble[index] = 1'b0;
        end
      end
      text = {text, $isunknown(nibble) ? "X" : $sformatf("%h", nibble)};
    end
    return text.toupper();
  endfunction

  // BIST STATUS
  function automatic string status_text(logic [STATUS_BITS-1:0] status);
    return $sformatf("done %0d pass %0d macro %0d address %0d background %0d element %0d",
                     status[0], status[1], status[6:2], status[14:7], status[18:15], status[21:19]);
  endfunction

  // COMMANDS
  task automatic command_frequency(input string words [$]);
    real hertz;
    if (words.size() != 3 || words[2] != "HZ") begin
      stop("FREQUENCY needs a value and HZ");
    end
    hertz = words[1].atoreal();
    if (hertz <= 0.0 || hertz > 100.0e6) begin
      stop($sformatf("FREQUENCY %s is outside 0 to 100 MHz", words[1]));
    end
    tck_half = 1.0e9 / (2.0 * hertz);
  endtask

  task automatic command_trst(input string words [$]);
    if (words.size() != 2) begin
      stop("TRST needs one setting");
    end
    case (words[1])
      "ON": begin
        trst_n = 1'b0;
        tap_state = TAP_RESET;
        tap_known = 1'b1;
      end
      "OFF": trst_n = 1'b1;
      default: stop($sformatf("TRST %s is not played", words[1]));
    endcase
  endtask

  task automatic command_end_state(input string words [$]);
    tap_state_t state;
    if (words.size() != 2 || !stable_state(words[1], state)) begin
      stop($sformatf("%s needs one stable state", words[0]));
    end
    if (words[0] == "ENDIR") begin
      end_ir = state;
    end else begin
      end_dr = state;
    end
  endtask

  // The TAP here is the only device on the chain.
  task automatic command_padding(input string words [$]);
    if (words.size() != 2 || words[1] != "0") begin
      stop($sformatf("%s other than 0 is not played", words[0]));
    end
  endtask

  task automatic command_state(input string words [$]);
    tap_state_t state;
    logic       ignored;
    if (words.size() != 2 || !stable_state(words[1], state)) begin
      stop("STATE is played with exactly one stable state");
    end
    if (state == TAP_RESET) begin
      repeat (5) begin
        clock_tap(1'b1, 1'b0, ignored);
      end
      tap_state = TAP_RESET;
      tap_known = 1'b1;
    end else begin
      move(state);
    end
  endtask

  // RUNTEST [run_state] count TCK [ENDSTATE end_state]. Both states carry
  // over to the next RUNTEST, and the end state is the run state until one
  // is given.
  task automatic command_runtest(input string words [$]);
    tap_state_t state;
    int         index;
    int         count;
    logic       ignored;

    index = 1;
    if (words.size() > index && stable_state(words[index], state)) begin
      run_state = state;
      index++;
    end
    if (words.size() < index + 2) begin
      stop("RUNTEST needs a count and TCK");
    end
    read_length(words[index], count);
    if (words[index + 1] != "TCK") begin
      stop($sformatf("RUNTEST in %s is not played, only TCK", words[index + 1]));
    end
    index += 2;
    if (words.size() > index) begin
      if (words[index] != "ENDSTATE" || words.size() != index + 2 || !stable_state(words[index + 1], state)) begin
        stop("RUNTEST ends with ENDSTATE and one stable state, or nothing");
      end
      run_end = state;
      run_end_given = 1'b1;
    end

    move(run_state);
    repeat (count) begin
      clock_tap(run_state == TAP_RESET, 1'b0, ignored);
    end
    move(run_end_given ? run_end : run_state);
  endtask

  // SIR or SDR. TDI and MASK carry over from the last scan of the same kind
  // and length, MASK is all ones otherwise, and no TDO means no compare.
  task automatic command_scan(input string words [$]);
    bit                  instruction_scan;
    int                  length;
    bit                  have_tdi;
    bit                  have_tdo;
    bit                  have_mask;
    logic [MAX_BITS-1:0] data_in;
    logic [MAX_BITS-1:0] expected;
    logic [MAX_BITS-1:0] mask;
    logic [MAX_BITS-1:0] data_out;
    int                  wrong;

    instruction_scan = words[0] == "SIR";
    if (words.size() < 2) begin
      stop($sformatf("%s needs a length", words[0]));
    end
    read_length(words[1], length);
    if (length < 1 || length > MAX_BITS) begin
      stop($sformatf("%s of %0d bits is not played", words[0], length));
    end
    if (words.size() % 2 != 0) begin
      stop($sformatf("%s needs a value after every keyword", words[0]));
    end

    have_tdi = 1'b0;
    have_tdo = 1'b0;
    have_mask = 1'b0;
    for (int index = 2; index < words.size(); index += 2) begin
      case (words[index])
        "TDI": begin
          read_hex(words[index + 1], length, data_in);
          have_tdi = 1'b1;
        end
        "TDO": begin
          read_hex(words[index + 1], length, expected);
          have_tdo = 1'b1;
        end
        "MASK": begin
          read_hex(words[index + 1], length, mask);
          have_mask = 1'b1;
        end
        default: stop($sformatf("%s %s is not played", words[0], words[index]));
      endcase
    end

    if (!have_tdi) begin
      if (length != (instruction_scan ? ir_length : dr_length)) begin
        stop($sformatf("%s without TDI after no scan of %0d bits", words[0], length));
      end
      data_in = instruction_scan ? ir_tdi : dr_tdi;
    end
    if (!have_mask) begin
      if (length == (instruction_scan ? ir_length : dr_length)) begin
        mask = instruction_scan ? ir_mask : dr_mask;
      end else begin
        mask = '0;
        for (int index = 0; index < length; index++) begin
          mask[index] = 1'b1;
        end
      end
    end
    if (instruction_scan) begin
      ir_length = length;
      ir_tdi = data_in;
      ir_mask = mask;
    end else begin
      dr_length = length;
      dr_tdi = data_in;
      dr_mask = mask;
    end

    // shift
    move(instruction_scan ? TAP_IRSHIFT : TAP_DRSHIFT);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      clock_tap(index == length - 1, data_in[index], data_out[index]);
    end
    move(instruction_scan ? end_ir : end_dr);
    scans++;

    // compare
    wrong = 0;
    if (have_tdo) begin
      for (int index = 0; index < length; index++) begin
        if (mask[index] === 1'b1 && data_out[index] !== expected[index]) begin
          wrong++;
        end
      end
    end

    if (instruction_scan && length == IR_BITS) begin
      instruction = data_in[IR_BITS-1:0];
    end
    if (!instruction_scan && instruction === IR_BIST_STATUS && length == STATUS_BITS) begin
      last_status = data_out[STATUS_BITS-1:0];
      status_reads++;
      $display("line %0d: BIST_STATUS %s, %s", statement_line, hex_text(data_out, length),
               status_text(last_status));
      if (wrong > 0) begin
        status_mismatches++;
      end
    end
    if (wrong > 0) begin
      mismatches++;
      $display("line %0d: %s %0d read %s, expected %s under mask %s (%0d bits wrong)",
               statement_line, words[0], length, hex_text(data_out, length),
               hex_text(expected, length), hex_text(mask, length), wrong);
    end
  endtask

  task automatic execute(input string statement);
    string words [$];
    split_words(statement, words);
    if (words.size() == 0) begin
      stop("empty statement");
    end
    statements++;
    case (words[0])
      "FREQUENCY": command_frequency(words);
      "TRST":      command_trst(words);
      "ENDIR",
      "ENDDR":     command_end_state(words);
      "HIR",
      "HDR",
      "TIR",
      "TDR":       command_padding(words);
      "STATE":     command_state(words);
      "RUNTEST":   command_runtest(words);
      "SIR",
      "SDR":       command_scan(words);
      default:     stop($sformatf("command %s is not played", words[0]));
    endcase
  endtask

  task automatic play(input string path);
    int    file;
    string line;
    string pending;
    int    end_at;

    file = $fopen(path, "r");
    if (file == 0) begin
      stop("cannot open the file");
    end
    pending = "";
    while ($fgets(line, file) > 0) begin
      line_number++;
      pending = {pending, " ", strip_comment(line)};
      forever begin
        end_at = -1;
        for (int index = 0; index < pending.len(); index++) begin
          if (pending[index] == ";") begin
            end_at = index;
            break;
          end
        end
        if (end_at < 0) begin
          break;
        end
        statement_line = line_number;
        execute(pending.substr(0, end_at - 1));
        pending = pending.substr(end_at + 1, pending.len() - 1);
      end
    end
    $fclose(file);
    for (int index = 0; index < pending.len(); index++) begin
      if (!blank(pending[index])) begin
        statement_line = line_number;
        stop("statement without ';' at the end of the file");
      end
    end
  endtask

  // EXPECTED FAILURE
  // +expect_fail=MACRO:ADDRESS[:BACKGROUND[:ELEMENT]], as in the RTL bench
  task automatic read_expect_fail(input string text);
    string problem;
    problem = sram_test_pkg::read_expected_status(text, expect_fields);
    if (problem != "") begin
      $error("SVF FAIL: +expect_fail: %s", problem);
      $finish;
    end
    expect_fail = 1'b1;
  endtask

  function automatic bit expected_failure(logic [STATUS_BITS-1:0] status);
    return status[0] === 1'b1 && sram_test_pkg::status_matches(status, expect_fields) && status[22] === 1'b0;
  endfunction

  // SEQUENCE
  // trst_n is held low from power-on, as a tester holds it. Until the TAP is
  // reset its start level is unknown, and the engine would take that in as
  // soon as rst_n ends.
  initial begin
    string text;
    string summary;

    rst_n = 1'b0;
    tck = 1'b0;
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

    if (!$value$plusargs("svf=%s", svf_file)) begin
      $error("SVF FAIL: no +svf=FILE");
      $finish;
    end
    if ($value$plusargs("expect_fail=%s", text)) begin
      read_expect_fail(text);
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    play(svf_file);

    summary = $sformatf("%0d statements, %0d scans, %0d TCK, mismatches in %0d scans, last BIST_STATUS %s",
                        statements, scans, tck_count, mismatches, status_text(last_status));
    if (status_reads == 0) begin
      $error("SVF FAIL: no BIST_STATUS read in %s (%s)", svf_file, summary);
    end else if (!expect_fail) begin
      if (mismatches > 0) begin
        $error("SVF FAIL: %s", summary);
      end else if (last_status !== STATUS_BITS'(3)) begin
        $error("SVF FAIL: the last status read is not a pass (%s)", summary);
      end else begin
        $display("SVF PASS: %s", summary);
      end
    end else begin
      if (mismatches == 0) begin
        $error("SVF FAIL: the part passed, expected a failure of macro %0d at address %0d (%s)",
               expect_fields[0], expect_fields[1], summary);
      end else if (mismatches != status_mismatches) begin
        $error("SVF FAIL: scans other than BIST_STATUS mismatched (%s)", summary);
      end else if (!expected_failure(last_status)) begin
        $error("SVF FAIL: expected a failure of macro %0d at address %0d (%s)",
               expect_fields[0], expect_fields[1], summary);
      end else begin
        $display("SVF PASS: failing part found as expected, %s", summary);
      end
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("SVF FAIL: watchdog at %0.0f ns, line %0d", WATCHDOG_NS, statement_line);
    $finish;
  end

endmodule

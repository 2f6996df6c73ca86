// March-test engine that runs all 26 memories in parallel and keeps the first miscompare.
module mbist_controller (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start_level,
  input  logic         abort_level,
  input  logic [25:0]  bist_fail,
  output logic         bist_sel,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [255:0] bist_pattern,
  output logic         bist_write_invert,
  output logic         bist_check,
  output logic         bist_expect_invert,
  output logic         bist_active,
  output logic         done,
  output logic         pass,
  output logic [4:0]   fail_macro,
  output logic [7:0]   fail_addr,
  output logic [3:0]   fail_background,
  output logic [2:0]   fail_element
);

  localparam logic [3:0] LastBackground = 4'd8;
  localparam logic [2:0] LastElement    = 3'd5;
  localparam logic [2:0] HoldCycles     = 3'd4;
  localparam logic [2:0] DrainCycles    = 3'd6;    // a read is recorded seven cycles after it issues
  localparam logic [1:0] GapCycles      = 2'd3;    // a read is compared three cycles after it issues
  localparam logic [4:0] AbortMacro     = 5'd31;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    RESULT,
    COMPLETE
  } state_t;

  state_t       state;
  logic [2:0]   drain_count;
  logic [2:0]   hold_count;
  logic         hold_done;         // hold_count is zero
  logic         start_synced;
  logic         abort_synced;
  logic         start_previous;
  logic         abort_previous;
  logic         start_accept;
  logic         abort_accept;
  logic         engine_enable;
  logic         engine_clk;

  logic [3:0]   background;
  logic [2:0]   element;
  logic [7:0]   count;
  logic [1:0]   step;
  logic [1:0]   gap;
  logic         issuing;
  logic         last_step;
  logic         element_end;
  logic         march_end;
  logic         down_element;
  logic [7:0]   op_addr;
  logic         op_write;
  logic         op_invert;
  logic [7:0]   background_bits;   // background 8 - j follows bit j of the bit position

  logic         issue_read;
  logic         issue_invert;
  logic [7:0]   issue_addr;
  logic [2:0]   issue_element;
  logic [3:0]   issue_background;
  logic         check_delayed;
  logic         invert_delayed;
  logic [14:0]  tag_delay [6];     // address, element and background of each checked read
  logic         running;           // state is RUN
  logic         recording;         // state is RUN or DRAIN
  logic         run_first;         // first cycle of a run
  logic         fail_found;
  logic [4:0]   fail_source;
  logic         fail_seen;
  logic         aborted;
  logic         record_fail;

  // REQUEST CROSSING
  sync_2ff #(.WIDTH(2)) u_request_sync (
    .clk    (clk),
    .arst_n (1'b1),
    .d      ({abort_level, start_level}),
    .q      ({abort_synced, start_synced})
  );

  // The edge registers follow the synchronizer even in reset, and requests are
  // ignored for HoldCycles after it, so a reset alone never looks like an edge.
  always_ff @(posedge clk) begin
    start_previous <= start_synced;
    abort_previous <= abort_synced;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= HoldCycles;
      hold_done  <= 1'b0;
    end else begin
      if (hold_count != 3'd0) begin
        hold_count <= hold_count - 3'd1;
      end
      hold_done <= (hold_count <= 3'd1);
    end
  end

  assign start_accept = ~rst & hold_done & (state == IDLE) & start_synced & ~start_previous & ~abort_synced;
  assign abort_accept = ~rst & hold_done & recording & abort_synced & ~abort_previous;

  // RUN CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      drain_count <= 3'd0;
      running     <= 1'b0;
      recording   <= 1'b0;
      bist_active <= 1'b0;
      done        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_accept) begin
            state       <= RUN;
            running     <= 1'b1;
            recording   <= 1'b1;
            bist_active <= 1'b1;
            done        <= 1'b0;
          end
        end
        RUN: begin
          if (abort_accept || march_end) begin
            state       <= DRAIN;
            running     <= 1'b0;
            drain_count <= DrainCycles;
          end
        end
        DRAIN: begin
          if (drain_count == 3'd0) begin
            state     <= RESULT;
            recording <= 1'b0;
          end else begin
            drain_count <= drain_count - 3'd1;
          end
        end
        RESULT: begin
          state <= COMPLETE;
        end
        COMPLETE: begin
          state       <= IDLE;
          bist_active <= 1'b0;
          done        <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The select reaches every wrapper, so it is loaded from the state alone and
  // never through its own heavily loaded output.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_sel <= 1'b0;
    end else if (state == IDLE) begin
      bist_sel <= start_accept;
    end else begin
      bist_sel <= (state != COMPLETE);
    end
  end

  // ENGINE CLOCK
  assign engine_enable = rst | start_accept | (state != IDLE);

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // MARCH SEQUENCER
  assign issuing     = running & (gap == 2'd0);
  assign last_step   = (element == 3'd0 || element == LastElement) ? 1'b1 : (step == 2'd2);
  assign element_end = last_step & (count == 8'hFF);
  assign march_end   = issuing & element_end & (element == LastElement) & (background == LastBackground);

  // The background may change only after the last read of the old one has been
  // compared, because every wrapper compares against the broadcast pattern. The
  // wrappers register the rest of the bus, so a read reaches its macro a cycle
  // after issue and its data is compared two cycles after that.
  always_ff @(posedge engine_clk) begin
    if (rst || state == IDLE) begin
      background <= 4'd0;
      element    <= 3'd0;
      count      <= 8'd0;
      step       <= 2'd0;
      gap        <= 2'd0;
    end else if (issuing) begin
      if (!last_step) begin
        step <= step + 2'd1;
      end else begin
        step  <= 2'd0;
        count <= count + 8'd1;
        if (element_end && element == LastElement) begin
          element <= 3'd0;
          if (background != LastBackground) begin
            gap <= GapCycles;
          end
        end else if (element_end) begin
          element <= element + 3'd1;
        end
      end
    end else if (running && gap != 2'd0) begin
      gap <= gap - 2'd1;
      if (gap == 2'd1) begin
        background <= background + 4'd1;
      end
    end
  end

  // OPERATION DECODE
  assign down_element = (element == 3'd3) || (element == 3'd4);
  assign op_addr      = down_element ? ~count : count;
  assign op_write     = (element == 3'd0) || (element != LastElement && step == 2'd1);

  always_comb begin
    case (element)
      3'd1,
      3'd3:    op_invert = (step != 2'd0);
      3'd2,
      3'd4:    op_invert = (step == 2'd0);
      default: op_invert = 1'b0;
    endcase
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      background_bits[j] = (background == 4'(8 - j));
    end
  end

  // ISSUE
  // The bus registers drive every wrapper, so the check pipeline below takes
  // its own copies of the read flag, polarity and address.
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      bist_ce    <= 1'b0;
      bist_we    <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      bist_ce    <= issuing;
      bist_we    <= issuing & op_write;
      issue_read <= issuing & ~op_write;
    end
  end

  always_ff @(posedge engine_clk) begin
    bist_addr         <= op_addr;
    bist_write_invert <= op_invert;
    issue_addr        <= op_addr;
    issue_invert      <= op_invert;
    issue_element     <= element;
    issue_background  <= background;
  end

  always_ff @(posedge engine_clk) begin
    for (int i = 0; i < 256; i++) begin
      bist_pattern[i] <= |(background_bits & 8'(i));
    end
  end

  // The constraints give the pattern two cycles to reach every wrapper. That
  // holds because no macro access and no compare falls in the cycle after a
  // change: the wrappers register ce and check once more before using them.
  assert property (@(posedge clk) disable iff (rst)
    (bist_pattern != $past(bist_pattern)) |-> (!$past(bist_ce) && !$past(bist_check)));

  // CHECK PIPELINE
  // The check leaves here two cycles after its read, and each wrapper registers
  // it once more to meet the read data.
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      check_delayed <= 1'b0;
      bist_check    <= 1'b0;
    end else begin
      check_delayed <= issue_read;
      bist_check    <= check_delayed;
    end
  end

  always_ff @(posedge engine_clk) begin
    invert_delayed     <= issue_invert;
    bist_expect_invert <= invert_delayed;
  end

  always_ff @(posedge engine_clk) begin
    tag_delay[0] <= {issue_addr, issue_element, issue_background};
    tag_delay[1] <= tag_delay[0];
    tag_delay[2] <= tag_delay[1];
    tag_delay[3] <= tag_delay[2];
    tag_delay[4] <= tag_delay[3];
    tag_delay[5] <= tag_delay[4];
  end

  // FAIL COLLECTION
  function automatic logic [4:0] lowest_set(input logic [25:0] bits);
    lowest_set = 5'd0;
    for (int i = 25; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 5'(i);
      end
    end
  endfunction

  // The fail bits come from registers all over the die and leave most of the
  // cycle free, so the priority pick is done before this stage and not in the
  // result logic behind it. DrainCycles covers this extra stage.
  always_ff @(posedge engine_clk) begin
    fail_found  <= |bist_fail;
    fail_source <= lowest_set(bist_fail);
  end

  // RESULT
  assign record_fail = ~rst & recording & ~aborted & ~fail_seen & fail_found;

  // The result is cleared in the first cycle of a run rather than on the start
  // itself, to keep the start decision off the enable of every result register.
  // No read can be recorded in that cycle, and an abort in it wins.
  always_ff @(posedge engine_clk) begin
    run_first <= start_accept;
  end

  // An abort overwrites any miscompare with macro 31 and the march position
  // reached, that is the next operation that would have been issued. In the
  // idle cycles before a background change the sequencer already holds the
  // next element and address, and that operation uses the next background.
  always_ff @(posedge engine_clk) begin
    if (abort_accept) begin
      aborted         <= 1'b1;
      fail_macro      <= AbortMacro;
      fail_addr       <= op_addr;
      fail_background <= (gap != 2'd0) ? background + 4'd1 : background;
      fail_element    <= element;
    end else if (record_fail) begin
      fail_seen       <= 1'b1;
      fail_macro      <= fail_source;
      fail_addr       <= tag_delay[5][14:7];
      fail_element    <= tag_delay[5][6:4];
      fail_background <= tag_delay[5][3:0];
    end else if (run_first) begin
      fail_seen       <= 1'b0;
      aborted         <= 1'b0;
      pass            <= 1'b0;
      fail_macro      <= 5'd0;
      fail_addr       <= 8'd0;
      fail_background <= 4'd0;
      fail_element    <= 3'd0;
    end else if (state == RESULT && !rst) begin
      pass <= ~fail_seen & ~aborted;
    end
  end

endmodule

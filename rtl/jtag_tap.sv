// IEEE 1149.1 test access port with the BIST control and status registers.
module jtag_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       start_level,
  output logic       abort_level,
  input  logic       done,
  input  logic       pass,
  input  logic [4:0] fail_macro,
  input  logic [7:0] fail_addr,
  input  logic [3:0] fail_background,
  input  logic [2:0] fail_element
);

  localparam logic [3:0]  IrIdcode     = 4'b0001;
  localparam logic [3:0]  IrBistCtrl   = 4'b1000;
  localparam logic [3:0]  IrBistStatus = 4'b1001;
  localparam logic [3:0]  IrBypass     = 4'b1111;
  localparam logic [3:0]  IrCapture    = 4'b0001;
  localparam logic [31:0] IdcodeValue  = 32'h1D1C7001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  typedef enum logic [1:0] {
    SELECT_BYPASS,
    SELECT_IDCODE,
    SELECT_BIST_CTRL,
    SELECT_BIST_STATUS
  } data_select_t;

  logic         tap_reset_n;
  tap_state_t   tap_state;
  tap_state_t   next_state;
  logic [3:0]   ir_shift;
  logic [3:0]   instruction;
  data_select_t data_select;
  logic [31:0]  dr_shift;
  logic [31:0]  dr_capture;
  logic [31:0]  dr_shifted;
  logic         done_tck;
  logic [21:0]  status_fields;

  // RESET AND DONE CROSSINGS
  // trst_n clears the TAP at once but is released on a tck edge.
  sync_2ff #(.WIDTH(1)) u_reset_sync (
    .clk    (tck),
    .arst_n (trst_n),
    .d      (1'b1),
    .q      (tap_reset_n)
  );

  sync_2ff #(.WIDTH(1)) u_done_sync (
    .clk    (tck),
    .arst_n (tap_reset_n),
    .d      (done),
    .q      (done_tck)
  );

  // CONTROLLER
  always_comb begin
    case (tap_state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      ir_shift <= IrCapture;
    end else if (tap_state == CAPTURE_IR) begin
      ir_shift <= IrCapture;
    end else if (tap_state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction <= IrIdcode;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      instruction <= IrIdcode;
    end else if (tap_state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  always_comb begin
    case (instruction)
      IrIdcode:     data_select = SELECT_IDCODE;
      IrBistCtrl:   data_select = SELECT_BIST_CTRL;
      IrBistStatus: data_select = SELECT_BIST_STATUS;
      IrBypass:     data_select = SELECT_BYPASS;
      default:      data_select = SELECT_BYPASS;
    endcase
  end

  // DATA REGISTERS
  // One shift register serves every data register, with tdi entering at the
  // top bit of the selected length and tdo taken from bit 0.
  assign status_fields = {1'b0, fail_element, fail_background, fail_addr, fail_macro, pass};

  always_comb begin
    case (data_select)
      SELECT_IDCODE:      dr_capture = IdcodeValue;
      SELECT_BIST_CTRL:   dr_capture = {30'd0, abort_level, start_level};
      SELECT_BIST_STATUS: dr_capture = {9'd0, status_fields & {22{done_tck}}, done_tck};
      default:            dr_capture = 32'd0;
    endcase
  end

  always_comb begin
    dr_shifted = {tdi, dr_shift[31:1]};
    case (data_select)
      SELECT_BIST_CTRL:   dr_shifted[1]  = tdi;
      SELECT_BIST_STATUS: dr_shifted[22] = tdi;
      SELECT_BYPASS:      dr_shifted[0]  = tdi;
      default:            dr_shifted[31] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      dr_shift <= 32'd0;
    end else if (tap_state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (tap_state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // BIST CONTROL LEVELS
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      start_level <= 1'b0;
      abort_level <= 1'b0;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      start_level <= 1'b0;
      abort_level <= 1'b0;
    end else if (tap_state == UPDATE_DR && data_select == SELECT_BIST_CTRL) begin
      start_level <= dr_shift[0];
      abort_level <= dr_shift[1];
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tdo <= 1'b0;
    end else if (tap_state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (tap_state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule

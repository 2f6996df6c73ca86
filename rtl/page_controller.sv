// Page decisions, fallback sequence, chunk end and status in stream order.
module page_controller (
  input  logic         clk,
  input  logic         rst,

  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_done,
  input  logic         protocol_error,
  input  logic         page_start,
  input  logic [1:0]   slot_busy,

  input  logic         decision_valid,
  input  logic         decision_slot,
  input  logic [10:0]  decision_values,
  input  logic [11:0]  decision_entries,
  input  logic [11:0]  decision_start,
  input  logic [3:0]   decision_bit_width,
  input  logic [15:0]  decision_length,
  input  logic [1:0]   decision_cause,

  input  logic [1:0]   width_code,
  input  logic [6:0]   ratio,
  input  logic [11:0]  entry_limit,
  output logic         config_load,

  output logic [3:0]   generation,
  output logic         insert_enable,
  output logic         count_load,
  output logic [11:0]  count_value,
  output logic         sweep_start,
  input  logic         sweep_busy,
  output logic         chunk_plain,
  output logic         chunk_clear,

  output logic         encode_valid,
  input  logic         encode_ready,
  output logic         encode_slot,
  output logic [3:0]   encode_bit_width,
  output logic [10:0]  encode_values,
  output logic [15:0]  encode_length,
  input  logic         encoder_idle,

  output logic         pack_valid,
  input  logic         pack_ready,
  output logic         pack_heap,       // read the value heap, else the replay buffer
  output logic         pack_slot,
  output logic [11:0]  pack_count,
  output logic [1:0]   pack_kind,
  output logic [1:0]   pack_cause,
  input  logic         packer_idle,
  input  logic         heap_busy,

  output logic         status_valid,
  output logic [75:0]  status_data,
  input  logic         status_ready,
  input  logic         output_idle
);

  localparam logic [1:0] KIND_PLAIN      = 2'd1;
  localparam logic [1:0] KIND_DICTIONARY = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    FALLBACK_WAIT,
    FALLBACK_DICTIONARY,
    FALLBACK_PLAIN,
    END_DICTIONARY,
    END_DICTIONARY_WAIT,
    END_CHUNK,
    SWEEP_RISE,
    SWEEP_FALL,
    COMMAND_FINISH,
    STATUS_SEND
  } state_t;

  state_t state;

  // DECISION QUEUE
  // A decision that arrives to an empty queue is used in the same cycle.
  logic        record_ready;
  logic        record_pop;
  logic [57:0] record;
  logic [57:0] decision;
  logic [57:0] queue_head;
  logic        queue_ready;
  logic        record_slot;
  logic [10:0] record_values;
  logic [11:0] record_entries;
  logic [11:0] record_start;
  logic [3:0]  record_bit_width;
  logic [15:0] record_length;
  logic [1:0]  record_cause;
  logic [1:0]  unused_queue_count;

  assign decision = {decision_slot, decision_values, decision_entries, decision_start,
                     decision_bit_width, decision_length, decision_cause};

  small_fifo #(
    .WIDTH (58),
    .DEPTH (2)
  ) u_decisions (
    .clk       (clk),
    .rst       (rst),
    .push      (decision_valid & (queue_ready | ~record_pop)),
    .push_data (decision),
    .pop       (queue_ready & record_pop),
    .head      (queue_head),
    .not_empty (queue_ready),
    .count     (unused_queue_count)
  );

  assign record_ready = queue_ready | decision_valid;
  assign record       = queue_ready ? queue_head : decision;

  assign {record_slot, record_values, record_entries, record_start,
          record_bit_width, record_length, record_cause} = record;

  // CHUNK STATE
  logic        chunk_open;
  logic [11:0] entries;
  logic [15:0] pages_sent;
  logic        error_flag;
  logic        fallback_slot;
  logic [10:0] fallback_values;
  logic [11:0] fallback_start;
  logic [1:0]  fallback_cause;
  logic        all_idle;
  logic        page_record_index;
  logic        page_record_fallback;

  assign all_idle = ~record_ready & (slot_busy == 2'b00) & encoder_idle & packer_idle
                  & output_idle & ~heap_busy;
  assign page_record_index    = (state == IDLE) & record_ready & ~chunk_plain & (record_cause == 2'd0);
  assign page_record_fallback = (state == IDLE) & record_ready & ~chunk_plain & (record_cause != 2'd0);

  // JOBS
  always_comb begin
    encode_valid     = page_record_index;
    encode_slot      = record_slot;
    encode_bit_width = record_bit_width;
    encode_values    = record_values;
    encode_length    = record_length;

    pack_valid = 1'b0;
    pack_heap  = 1'b0;
    pack_slot  = record_slot;
    pack_count = 12'(record_values);
    pack_kind  = KIND_PLAIN;
    pack_cause = 2'd0;
    case (state)
      IDLE: begin
        pack_valid = record_ready & chunk_plain;
      end
      FALLBACK_DICTIONARY: begin
        pack_valid = 1'b1;
        pack_heap  = 1'b1;
        pack_count = fallback_start;
        pack_kind  = KIND_DICTIONARY;
      end
      FALLBACK_PLAIN: begin
        pack_valid = 1'b1;
        pack_slot  = fallback_slot;
        pack_count = 12'(fallback_values);
        pack_cause = fallback_cause;
      end
      END_DICTIONARY: begin
        pack_valid = 1'b1;
        pack_heap  = 1'b1;
        pack_count = entries;
        pack_kind  = KIND_DICTIONARY;
      end
      default: begin
      end
    endcase
  end

  assign record_pop = (encode_valid & encode_ready)
                    | ((state == IDLE) & record_ready & chunk_plain & pack_ready)
                    | page_record_fallback;

  // STATUS BEAT
  assign status_valid = (state == STATUS_SEND);
  assign status_data  = {entry_limit, 7'd0, ratio, width_code, pages_sent,
                         6'd0, error_flag, chunk_plain, generation, entries, 8'h03};

  // SEQUENCE
  logic [7:0] opcode;

  logic       unused_command;

  assign opcode = cmd_data[7:0];
  assign unused_command = ^cmd_data[63:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      chunk_open  <= 1'b0;
      chunk_plain <= 1'b0;
      entries     <= '0;
      pages_sent  <= '0;
      generation  <= '0;
      count_load  <= 1'b0;
      count_value <= '0;
      sweep_start <= 1'b0;
      chunk_clear <= 1'b0;
      cmd_done    <= 1'b0;
      config_load <= 1'b0;
    end else begin
      count_load  <= 1'b0;
      sweep_start <= 1'b0;
      chunk_clear <= 1'b0;
      cmd_done    <= 1'b0;
      config_load <= 1'b0;
      if (page_start) begin
        chunk_open <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (record_ready) begin
            if (chunk_plain) begin
              if (pack_ready) begin
                pages_sent <= pages_sent + 16'd1;
              end
            end else if (record_cause != 2'd0) begin
              count_load      <= 1'b1;
              count_value     <= record_start;
              chunk_plain     <= 1'b1;
              entries         <= record_start;
              fallback_slot   <= record_slot;
              fallback_values <= record_values;
              fallback_start  <= record_start;
              fallback_cause  <= record_cause;
              state           <= FALLBACK_WAIT;
            end else if (encode_ready) begin
              entries    <= record_entries;
              pages_sent <= pages_sent + 16'd1;
            end
          end else if (cmd_valid && !cmd_done && all_idle) begin
            if (opcode == 8'h03) begin
              state <= STATUS_SEND;
            end else if (chunk_open && !chunk_plain) begin
              state <= END_DICTIONARY;
            end else if (chunk_open) begin
              state <= END_CHUNK;
            end else begin
              state <= COMMAND_FINISH;
            end
          end
        end
        FALLBACK_WAIT: begin
          if (encoder_idle && !heap_busy) begin
            state <= FALLBACK_DICTIONARY;
          end
        end
        FALLBACK_DICTIONARY: begin
          if (pack_ready) begin
            pages_sent <= pages_sent + 16'd1;
            state      <= FALLBACK_PLAIN;
          end
        end
        FALLBACK_PLAIN: begin
          if (pack_ready) begin
            pages_sent <= pages_sent + 16'd1;
            state      <= IDLE;
          end
        end
        END_DICTIONARY: begin
          if (pack_ready) begin
            pages_sent <= pages_sent + 16'd1;
            state      <= END_DICTIONARY_WAIT;
          end
        end
        END_DICTIONARY_WAIT: begin
          if (packer_idle) begin
            state <= END_CHUNK;
          end
        end
        END_CHUNK: begin
          count_load  <= 1'b1;
          count_value <= '0;
          generation  <= generation + 4'd1;
          chunk_open  <= 1'b0;
          chunk_plain <= 1'b0;
          entries     <= '0;
          chunk_clear <= 1'b1;
          if (generation == 4'd15) begin
            sweep_start <= 1'b1;
            state       <= SWEEP_RISE;
          end else begin
            state <= COMMAND_FINISH;
          end
        end
        SWEEP_RISE: begin
          if (sweep_busy) begin
            state <= SWEEP_FALL;
          end
        end
        SWEEP_FALL: begin
          if (!sweep_busy) begin
            state <= COMMAND_FINISH;
          end
        end
        COMMAND_FINISH: begin
          config_load <= (opcode == 8'h01);
          cmd_done    <= 1'b1;
          state       <= IDLE;
        end
        STATUS_SEND: begin
          if (status_ready) begin
            cmd_done <= 1'b1;
            state    <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PROTOCOL ERROR FLAG
  always_ff @(posedge clk) begin
    if (rst) begin
      error_flag <= 1'b0;
    end else begin
      error_flag <= (error_flag & ~(status_valid & status_ready)) | protocol_error;
    end
  end

  assign insert_enable = ~chunk_plain;

endmodule

// Page engine with input framing, page buffers, size estimate, decisions and output pages.
module page_engine #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                scan_en,

  input  logic [255:0]        s_axis_tdata,
  input  logic [31:0]         s_axis_tkeep,
  input  logic [1:0]          s_axis_tuser,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  output logic [255:0]        m_axis_tdata,
  output logic [31:0]         m_axis_tkeep,
  output logic [1:0]          m_axis_tuser,
  output logic                m_axis_tlast,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,

  output logic                grp_valid,
  input  logic                grp_ready,
  output logic [LANES*64-1:0] grp_value,
  output logic [LANES-1:0]    grp_lane_valid,
  output logic                grp_last,
  output logic                grp_bypass,
  input  logic                res_valid,
  input  logic [LANES*11-1:0] res_index,
  input  logic [LANES-1:0]    res_lane_valid,
  input  logic                res_last,
  input  logic [1:0]          res_fail,
  input  logic [2:0]          res_new,
  input  logic [11:0]         res_count,
  input  logic [LANES-1:0]    heap_we,
  input  logic [LANES*11-1:0] heap_index,
  input  logic [LANES*64-1:0] heap_value,
  output logic [3:0]          generation,
  output logic [11:0]         entry_limit,
  output logic                insert_enable,
  output logic                count_load,
  output logic [11:0]         count_value,
  output logic                sweep_start,
  input  logic                sweep_busy,

  input  logic                bist_sel,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic                bist_check,
  input  logic                bist_write_invert,
  input  logic                bist_expect_invert,
  input  logic [7:0]          bist_addr,
  input  logic [255:0]        bist_pattern,
  output logic [9:0]          bist_fail
);

  // The allocator's count of new entries is implied by res_count.
  logic unused_res_new;

  assign unused_res_new = ^res_new;

  // CONFIGURATION
  logic [1:0]  width_code;
  logic [6:0]  ratio;
  logic        config_load;
  logic [63:0] cmd_data;

  config_registers u_config (
    .clk         (clk),
    .rst         (rst),
    .load        (config_load),
    .fields      (cmd_data),
    .width_code  (width_code),
    .ratio       (ratio),
    .entry_limit (entry_limit)
  );

  // INPUT
  logic       chunk_plain;
  logic [1:0] slot_release;
  logic [1:0] encoder_release;
  logic [1:0] packer_release;
  logic [1:0] slot_busy;
  logic       grp_slot;
  logic       page_start;
  logic       cmd_valid;
  logic       cmd_done;
  logic       protocol_error;

  assign slot_release = encoder_release | packer_release;

  stream_input #(.LANES(LANES)) u_input (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .width_code     (width_code),
    .chunk_plain    (chunk_plain),
    .sweep_busy     (sweep_busy),
    .slot_release   (slot_release),
    .slot_busy      (slot_busy),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_value      (grp_value),
    .grp_lane_valid (grp_lane_valid),
    .grp_last       (grp_last),
    .grp_bypass     (grp_bypass),
    .grp_slot       (grp_slot),
    .page_start     (page_start),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_done       (cmd_done),
    .protocol_error (protocol_error)
  );

  // REPLAY BUFFER
  logic         replay_rd_valid;
  logic         replay_rd_slot;
  logic [7:0]   replay_rd_addr;
  logic [255:0] replay_rd_data;

  replay_buffer #(.LANES(LANES)) u_replay (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .in_valid           (grp_valid & grp_ready),
    .in_value           (grp_value),
    .in_lane_valid      (grp_lane_valid),
    .in_last            (grp_last),
    .in_slot            (grp_slot),
    .rd_valid           (replay_rd_valid),
    .rd_slot            (replay_rd_slot),
    .rd_addr            (replay_rd_addr),
    .rd_data            (replay_rd_data),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_write_invert  (bist_write_invert),
    .bist_check         (bist_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[7:4])
  );

  // INDEX BUFFER
  logic        est_valid;
  logic [43:0] est_index;
  logic [2:0]  est_count;
  logic        est_last;
  logic [10:0] est_position;
  logic        est_slot;
  logic [1:0]  est_fail;
  logic [11:0] est_entries;
  logic        index_rd_valid;
  logic        index_rd_slot;
  logic [7:0]  index_rd_addr;
  logic [43:0] index_rd_data;

  index_buffer #(.LANES(LANES)) u_index (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .res_valid          (res_valid),
    .res_index          (res_index),
    .res_lane_valid     (res_lane_valid),
    .res_last           (res_last),
    .res_fail           (res_fail),
    .res_count          (res_count),
    .est_valid          (est_valid),
    .est_index          (est_index),
    .est_count          (est_count),
    .est_last           (est_last),
    .est_position       (est_position),
    .est_slot           (est_slot),
    .est_fail           (est_fail),
    .est_entries        (est_entries),
    .rd_valid           (index_rd_valid),
    .rd_slot            (index_rd_slot),
    .rd_addr            (index_rd_addr),
    .rd_data            (index_rd_data),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_write_invert  (bist_write_invert),
    .bist_check         (bist_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[9:8])
  );

  // VALUE HEAP
  logic         heap_busy;
  logic         heap_rd_valid;
  logic [8:0]   heap_rd_addr;
  logic [255:0] heap_rd_data;

  value_heap #(.LANES(LANES)) u_heap (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .heap_we            (heap_we),
    .heap_index         (heap_index),
    .heap_value         (heap_value),
    .freeze             (chunk_plain),
    .write_busy         (heap_busy),
    .rd_valid           (heap_rd_valid),
    .rd_addr            (heap_rd_addr),
    .rd_data            (heap_rd_data),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_write_invert  (bist_write_invert),
    .bist_check         (bist_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[3:0])
  );

  // SIZE ESTIMATE
  logic        chunk_clear;
  logic        run_start_0 [128];
  logic        run_start_1 [128];
  logic        block_uniform_0 [128];
  logic        block_uniform_1 [128];
  logic        decision_valid;
  logic        decision_slot;
  logic [10:0] decision_values;
  logic [11:0] decision_entries;
  logic [11:0] decision_start;
  logic [3:0]  decision_bit_width;
  logic [15:0] decision_length;
  logic [1:0]  decision_cause;

  size_estimator u_estimator (
    .clk                (clk),
    .rst                (rst),
    .est_valid          (est_valid),
    .est_index          (est_index),
    .est_count          (est_count),
    .est_last           (est_last),
    .est_position       (est_position),
    .est_slot           (est_slot),
    .est_fail           (est_fail),
    .est_entries        (est_entries),
    .width_code         (width_code),
    .ratio              (ratio),
    .chunk_clear        (chunk_clear),
    .run_start_0        (run_start_0),
    .run_start_1        (run_start_1),
    .block_uniform_0    (block_uniform_0),
    .block_uniform_1    (block_uniform_1),
    .decision_valid     (decision_valid),
    .decision_slot      (decision_slot),
    .decision_values    (decision_values),
    .decision_entries   (decision_entries),
    .decision_start     (decision_start),
    .decision_bit_width (decision_bit_width),
    .decision_length    (decision_length),
    .decision_cause     (decision_cause)
  );

  // PAGE CONTROL
  logic         encode_valid;
  logic         encode_ready;
  logic         encode_slot;
  logic [3:0]   encode_bit_width;
  logic [10:0]  encode_values;
  logic [15:0]  encode_length;
  logic         encoder_idle;
  logic         pack_valid;
  logic         pack_ready;
  logic         pack_heap;
  logic         pack_slot;
  logic [11:0]  pack_count;
  logic [1:0]   pack_kind;
  logic [1:0]   pack_cause;
  logic         packer_idle;
  logic         status_valid;
  logic [75:0]  status_data;
  logic         status_ready;
  logic         output_idle;

  page_controller u_controller (
    .clk                (clk),
    .rst                (rst),
    .cmd_valid          (cmd_valid),
    .cmd_data           (cmd_data),
    .cmd_done           (cmd_done),
    .protocol_error     (protocol_error),
    .page_start         (page_start),
    .slot_busy          (slot_busy),
    .decision_valid     (decision_valid),
    .decision_slot      (decision_slot),
    .decision_values    (decision_values),
    .decision_entries   (decision_entries),
    .decision_start     (decision_start),
    .decision_bit_width (decision_bit_width),
    .decision_length    (decision_length),
    .decision_cause     (decision_cause),
    .width_code         (width_code),
    .ratio              (ratio),
    .entry_limit        (entry_limit),
    .config_load        (config_load),
    .generation         (generation),
    .insert_enable      (insert_enable),
    .count_load         (count_load),
    .count_value        (count_value),
    .sweep_start        (sweep_start),
    .sweep_busy         (sweep_busy),
    .chunk_plain        (chunk_plain),
    .chunk_clear        (chunk_clear),
    .encode_valid       (encode_valid),
    .encode_ready       (encode_ready),
    .encode_slot        (encode_slot),
    .encode_bit_width   (encode_bit_width),
    .encode_values      (encode_values),
    .encode_length      (encode_length),
    .encoder_idle       (encoder_idle),
    .pack_valid         (pack_valid),
    .pack_ready         (pack_ready),
    .pack_heap          (pack_heap),
    .pack_slot          (pack_slot),
    .pack_count         (pack_count),
    .pack_kind          (pack_kind),
    .pack_cause         (pack_cause),
    .packer_idle        (packer_idle),
    .heap_busy          (heap_busy),
    .status_valid       (status_valid),
    .status_data        (status_data),
    .status_ready       (status_ready),
    .output_idle        (output_idle)
  );

  // ENCODER
  logic         encoder_valid;
  logic [255:0] encoder_data;
  logic [31:0]  encoder_keep;
  logic [1:0]   encoder_user;
  logic         encoder_last;
  logic         encoder_ready;

  hybrid_encoder u_encoder (
    .clk             (clk),
    .rst             (rst),
    .width_code      (width_code),
    .job_valid       (encode_valid),
    .job_ready       (encode_ready),
    .job_slot        (encode_slot),
    .job_bit_width   (encode_bit_width),
    .job_values      (encode_values),
    .job_length      (encode_length),
    .slot_release    (encoder_release),
    .rd_valid        (index_rd_valid),
    .rd_slot         (index_rd_slot),
    .rd_addr         (index_rd_addr),
    .rd_data         (index_rd_data),
    .run_start_0     (run_start_0),
    .run_start_1     (run_start_1),
    .block_uniform_0 (block_uniform_0),
    .block_uniform_1 (block_uniform_1),
    .out_valid       (encoder_valid),
    .out_data        (encoder_data),
    .out_keep        (encoder_keep),
    .out_user        (encoder_user),
    .out_last        (encoder_last),
    .out_ready       (encoder_ready),
    .idle            (encoder_idle)
  );

  // PACKER
  logic         packer_valid;
  logic [255:0] packer_data;
  logic [31:0]  packer_keep;
  logic [1:0]   packer_user;
  logic         packer_last;
  logic         packer_ready;

  plain_packer u_packer (
    .clk             (clk),
    .rst             (rst),
    .width_code      (width_code),
    .job_valid       (pack_valid),
    .job_ready       (pack_ready),
    .job_heap        (pack_heap),
    .job_slot        (pack_slot),
    .job_count       (pack_count),
    .job_kind        (pack_kind),
    .job_cause       (pack_cause),
    .slot_release    (packer_release),
    .replay_rd_valid (replay_rd_valid),
    .replay_rd_slot  (replay_rd_slot),
    .replay_rd_addr  (replay_rd_addr),
    .replay_rd_data  (replay_rd_data),
    .heap_rd_valid   (heap_rd_valid),
    .heap_rd_addr    (heap_rd_addr),
    .heap_rd_data    (heap_rd_data),
    .out_valid       (packer_valid),
    .out_data        (packer_data),
    .out_keep        (packer_keep),
    .out_user        (packer_user),
    .out_last        (packer_last),
    .out_ready       (packer_ready),
    .idle            (packer_idle)
  );

  // OUTPUT
  stream_output u_output (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .encoder_valid (encoder_valid),
    .encoder_data  (encoder_data),
    .encoder_keep  (encoder_keep),
    .encoder_user  (encoder_user),
    .encoder_last  (encoder_last),
    .encoder_ready (encoder_ready),
    .packer_valid  (packer_valid),
    .packer_data   (packer_data),
    .packer_keep   (packer_keep),
    .packer_user   (packer_user),
    .packer_last   (packer_last),
    .packer_ready  (packer_ready),
    .status_valid  (status_valid),
    .status_data   (status_data),
    .status_ready  (status_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .idle          (output_idle)
  );

endmodule

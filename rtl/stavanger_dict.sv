// Dictionary encoder slice with plain fallback, memory BIST and TAP.
module stavanger_dict #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET
  logic rst;
  logic datapath_rst;
  logic bist_active;

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // A BIST run owns every memory, so the datapath stays in reset until it ends.
  // Both terms come from registers, and the stream handshakes are gated by this
  // OR in the same cycle, so no beat transfers while the datapath is in reset.
  assign datapath_rst = rst | bist_active;

  // BIST BUS
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [255:0] bist_pattern;
  logic         bist_write_invert;
  logic         bist_check;
  logic         bist_expect_invert;
  logic [25:0]  bist_fail;

  // PROBE INTERFACE
  logic                grp_valid;
  logic                grp_ready;
  logic [LANES*64-1:0] grp_value;
  logic [LANES-1:0]    grp_lane_valid;
  logic                grp_last;
  logic                grp_bypass;
  logic                res_valid;
  logic [LANES*11-1:0] res_index;
  logic [LANES-1:0]    res_lane_valid;
  logic                res_last;
  logic [1:0]          res_fail;
  logic [2:0]          res_new;
  logic [11:0]         res_count;
  logic [LANES-1:0]    heap_we;
  logic [LANES*11-1:0] heap_index;
  logic [LANES*64-1:0] heap_value;
  logic [3:0]          generation;
  logic [11:0]         entry_limit;
  logic                insert_enable;
  logic                count_load;
  logic [11:0]         count_value;
  logic                sweep_start;
  logic                sweep_busy;

  // DATAPATH
  probe_core #(.LANES(LANES)) u_probe (
    .clk                (clk),
    .rst                (datapath_rst),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .grp_valid          (grp_valid),
    .grp_ready          (grp_ready),
    .grp_value          (grp_value),
    .grp_lane_valid     (grp_lane_valid),
    .grp_last           (grp_last),
    .grp_bypass         (grp_bypass),
    .res_valid          (res_valid),
    .res_index          (res_index),
    .res_lane_valid     (res_lane_valid),
    .res_last           (res_last),
    .res_fail           (res_fail),
    .res_new            (res_new),
    .res_count          (res_count),
    .heap_we            (heap_we),
    .heap_index         (heap_index),
    .heap_value         (heap_value),
    .generation         (generation),
    .entry_limit        (entry_limit),
    .insert_enable      (insert_enable),
    .count_load         (count_load),
    .count_value        (count_value),
    .sweep_start        (sweep_start),
    .sweep_busy         (sweep_busy),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_check         (bist_check),
    .bist_write_invert  (bist_write_invert),
    .bist_expect_invert (bist_expect_invert),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_fail          (bist_fail[15:0])
  );

  page_engine #(.LANES(LANES)) u_page (
    .clk                (clk),
    .rst                (datapath_rst),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tkeep       (m_axis_tkeep),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .grp_valid          (grp_valid),
    .grp_ready          (grp_ready),
    .grp_value          (grp_value),
    .grp_lane_valid     (grp_lane_valid),
    .grp_last           (grp_last),
    .grp_bypass         (grp_bypass),
    .res_valid          (res_valid),
    .res_index          (res_index),
    .res_lane_valid     (res_lane_valid),
    .res_last           (res_last),
    .res_fail           (res_fail),
    .res_new            (res_new),
    .res_count          (res_count),
    .heap_we            (heap_we),
    .heap_index         (heap_index),
    .heap_value         (heap_value),
    .generation         (generation),
    .entry_limit        (entry_limit),
    .insert_enable      (insert_enable),
    .count_load         (count_load),
    .count_value        (count_value),
    .sweep_start        (sweep_start),
    .sweep_busy         (sweep_busy),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_check         (bist_check),
    .bist_write_invert  (bist_write_invert),
    .bist_expect_invert (bist_expect_invert),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_fail          (bist_fail[25:16])
  );

  // MEMORY BIST
  logic       start_level;
  logic       abort_level;
  logic       bist_done;
  logic       bist_pass;
  logic [4:0] fail_macro;
  logic [7:0] fail_addr;
  logic [3:0] fail_background;
  logic [2:0] fail_element;

  mbist_controller u_mbist (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .start_level        (start_level),
    .abort_level        (abort_level),
    .bist_fail          (bist_fail),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_write_invert  (bist_write_invert),
    .bist_check         (bist_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_active        (bist_active),
    .done               (bist_done),
    .pass               (bist_pass),
    .fail_macro         (fail_macro),
    .fail_addr          (fail_addr),
    .fail_background    (fail_background),
    .fail_element       (fail_element)
  );

  // TAP
  jtag_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .start_level     (start_level),
    .abort_level     (abort_level),
    .done            (bist_done),
    .pass            (bist_pass),
    .fail_macro      (fail_macro),
    .fail_addr       (fail_addr),
    .fail_background (fail_background),
    .fail_element    (fail_element)
  );

  // SCAN
  // The chains are stitched in the layout flow, which rewires these outputs.
  assign scan_out = '0;

endmodule

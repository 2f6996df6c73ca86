// Output stream register with a skid entry, fed by the encoder, packer and status.
module stream_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         encoder_valid,
  input  logic [255:0] encoder_data,
  input  logic [31:0]  encoder_keep,
  input  logic [1:0]   encoder_user,
  input  logic         encoder_last,
  output logic         encoder_ready,

  input  logic         packer_valid,
  input  logic [255:0] packer_data,
  input  logic [31:0]  packer_keep,
  input  logic [1:0]   packer_user,
  input  logic         packer_last,
  output logic         packer_ready,

  input  logic         status_valid,
  input  logic [75:0]  status_data,
  output logic         status_ready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         idle
);

  // SOURCE SELECT
  // The page controller starts one source only after the previous one has
  // drained, so a fixed priority never reorders beats.
  logic         ready_q;
  logic         source_valid;
  logic [290:0] source_beat;

  always_comb begin
    if (status_valid) begin
      source_valid = 1'b1;
      source_beat  = {1'b1, 2'd2, 32'hffff_ffff, 256'(status_data)};
    end else if (packer_valid) begin
      source_valid = 1'b1;
      source_beat  = {packer_last, packer_user, packer_keep, packer_data};
    end else begin
      source_valid = encoder_valid;
      source_beat  = {encoder_last, encoder_user, encoder_keep, encoder_data};
    end
  end

  assign status_ready  = ready_q;
  assign packer_ready  = ready_q & ~status_valid;
  assign encoder_ready = ready_q & ~status_valid & ~packer_valid;

  // SKID BUFFER
  logic         take;
  logic         out_free;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [290:0] skid_beat;

  // The register is ANDed with the reset register so that no beat is offered
  // in the first cycle of a reset.
  logic out_valid;

  assign m_axis_tvalid = out_valid & ~rst;
  assign take     = source_valid & ready_q;
  assign out_free = ~out_valid | m_axis_tready;

  always_comb begin
    if (out_free) begin
      skid_valid_next = skid_valid & take;
    end else begin
      skid_valid_next = skid_valid | take;
    end
  end

  logic out_clk;
  logic skid_clk;
  logic out_load;
  logic skid_load;

  assign out_load  = out_free & (skid_valid | take);
  assign skid_load = take & ~(out_free & ~skid_valid);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      {m_axis_tkeep, m_axis_tdata} <= skid_beat[287:0];
    end else begin
      {m_axis_tkeep, m_axis_tdata} <= source_beat[287:0];
    end
  end

  // The framing bits are reset, so that no control output is unknown while
  // m_axis_tvalid is low after a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      {m_axis_tlast, m_axis_tuser} <= '0;
    end else if (out_load) begin
      {m_axis_tlast, m_axis_tuser} <= skid_valid ? skid_beat[290:288] : source_beat[290:288];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= source_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid    <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      ready_q    <= ~skid_valid_next;
    end
  end

  assign idle = ~out_valid & ~skid_valid;

endmodule

// Configured value width, fallback ratio and entry limit, loaded by CONFIGURE.
module config_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [63:0] fields,       // low bits of the control beat
  output logic [1:0]  width_code,
  output logic [6:0]  ratio,
  output logic [11:0] entry_limit
);

  logic [6:0]  ratio_field;
  logic [11:0] limit_field;

  logic        unused_fields;

  assign unused_fields = ^{fields[63:44], fields[31], fields[23:18], fields[15:0]};
  assign ratio_field = fields[30:24];
  assign limit_field = fields[43:32];

  always_ff @(posedge clk) begin
    if (rst) begin
      width_code  <= 2'd3;
      ratio       <= 7'd100;
      entry_limit <= 12'd2048;
    end else if (load) begin
      width_code  <= fields[17:16];
      ratio       <= (ratio_field == 7'd0) ? 7'd100 : ratio_field;
      entry_limit <= (limit_field == 12'd0 || limit_field > 12'd2048) ? 12'd2048 : limit_field;
    end
  end

endmodule

// Datapath reset, synchronized to clk on both assertion and release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic reset_request;

  assign reset_request = ~rst_n;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk    (clk),
    .arst_n (1'b1),
    .d      (reset_request),
    .q      (rst)
  );

endmodule

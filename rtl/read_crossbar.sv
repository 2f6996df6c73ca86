// Bank-to-lane select of captured read words into the window slots' lane registers.
module read_crossbar #(
  parameter int LANES = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [3:0]                        generation,
  input  logic [7:0][2*LANES-1:0]           bank_land,   // from the arbitration cycle
  input  logic [7:0][255:0]                 read_key,
  input  logic [7:0][63:0]                  read_index,
  output logic [1:0][LANES-1:0][255:0]      lane_key,
  output logic [1:0][LANES-1:0][63:0]       lane_index,
  output logic [1:0][LANES-1:0][3:0]        lane_live
);

  // Read data reaches the capture registers two edges after the access registers,
  // so the landing flags follow it through three stages.
  logic [2:0][7:0][2*LANES-1:0] land_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      land_stage <= '0;
    end else begin
      land_stage[0] <= bank_land;
      land_stage[1] <= land_stage[0];
      land_stage[2] <= land_stage[1];
    end
  end

  // LANDING FLAGS
  // Each lane clock gate takes its enable from a register of its own, because
  // the flags of land_stage fan out to every bit of the select.
  logic [1:0][1:0][LANES-1:0] lane_land;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_land <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < LANES; i++) begin
          lane_land[0][s][i] <= 1'b0;
          for (int b = 0; b < 8; b++) begin
            if (land_stage[0][b][s * LANES + i]) begin
              lane_land[0][s][i] <= 1'b1;
            end
          end
        end
      end
      lane_land[1] <= lane_land[0];
    end
  end

  // LANE SELECT
  // A way is live when it is valid and of this generation, taken as the word lands.
  logic [1:0][LANES-1:0]         land_now;
  logic [1:0][LANES-1:0][255:0]  key_select;
  logic [1:0][LANES-1:0][63:0]   index_select;
  logic [1:0][LANES-1:0][3:0]    live_select;

  assign land_now = lane_land[1];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < LANES; i++) begin
        key_select[s][i] = '0;
        index_select[s][i] = '0;
        for (int b = 0; b < 8; b++) begin
          if (land_stage[2][b][s * LANES + i]) begin
            key_select[s][i] = key_select[s][i] | read_key[b];
            index_select[s][i] = index_select[s][i] | read_index[b];
          end
        end
        for (int w = 0; w < 4; w++) begin
          live_select[s][i][w] = index_select[s][i][16*w+15]
                                 && index_select[s][i][16*w+11 +: 4] == generation;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    for (genvar i = 0; i < LANES; i++) begin : gen_lane
      logic         lane_clk;

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (land_now[s][i]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      logic [255:0] key_q;
      logic [63:0]  index_q;
      logic [3:0]   live_q;

      always_ff @(posedge lane_clk) begin
        key_q <= key_select[s][i];
        index_q <= index_select[s][i];
        live_q <= live_select[s][i];
      end

      assign lane_key[s][i] = key_q;
      assign lane_index[s][i] = index_q;
      assign lane_live[s][i] = live_q;
    end
  end

endmodule

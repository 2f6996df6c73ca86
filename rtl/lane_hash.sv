// H3 hash of each lane's value into a bank and a bucket.
module lane_hash #(
  parameter int LANES = 4
) (
  input  logic [LANES-1:0][63:0] value,
  output logic [LANES-1:0][2:0]  bank,
  output logic [LANES-1:0][7:0]  bucket
);

  localparam logic [10:0] HASH_ROW [64] = '{
    11'h1e2, 11'h0f2, 11'h45d, 11'h1fa, 11'h19a, 11'h5ac, 11'h661, 11'h36e,
    11'h34d, 11'h631, 11'h6d3, 11'h32a, 11'h306, 11'h0c0, 11'h5ba, 11'h076,
    11'h24d, 11'h14a, 11'h213, 11'h726, 11'h27c, 11'h371, 11'h701, 11'h1f2,
    11'h38d, 11'h7eb, 11'h70f, 11'h4ae, 11'h2ee, 11'h7cb, 11'h4d7, 11'h522,
    11'h235, 11'h5be, 11'h1f3, 11'h2b4, 11'h09f, 11'h02c, 11'h522, 11'h464,
    11'h244, 11'h773, 11'h2a4, 11'h318, 11'h1cd, 11'h204, 11'h2eb, 11'h38b,
    11'h658, 11'h615, 11'h76a, 11'h50a, 11'h023, 11'h1e1, 11'h508, 11'h688,
    11'h3f3, 11'h34d, 11'h211, 11'h565, 11'h7b0, 11'h0ff, 11'h063, 11'h338
  };

  logic [LANES-1:0][10:0] hash;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hash[lane] = '0;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (value[lane][bit_index]) begin
          hash[lane] = hash[lane] ^ HASH_ROW[bit_index];
        end
      end
      bank[lane] = hash[lane][2:0];
      bucket[lane] = hash[lane][10:3];
    end
  end

endmodule

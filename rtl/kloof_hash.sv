// H3 hash of a key index for one way
module kloof_hash
  import kloof_pkg::*;
(
  input  logic [SEED_W-1:0]   seed,
  input  logic [INDEX_W-1:0]  index,
  output logic [BUCKET_W-1:0] bucket
);

  // Bit j is the parity of the index under seed row j
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      bucket[row] = ^(index & seed[INDEX_W*row +: INDEX_W]);
    end
  end

endmodule

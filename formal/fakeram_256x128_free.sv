// SRAM macro for the power proof, with the memory array cut out.
// The array (256 x 128 bits a bank, four banks a miter) is too large for the
// prover, so a read returns a free word instead. The miter gives each pair of
// corresponding banks the same free word, which is sound only while both banks
// see the same accesses: every access register below must stay equal between
// the two copies, and the miter asserts that they do.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] read_word;

  formal_free_word_128 u_read_word (.word(read_word));

  // Read data, as the macro's model gives it
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word;
    end
  end

  // Accesses, one toggle an edge with ce_in high, with the inputs it saw
  logic         access_toggle;
  logic         access_write;
  logic [7:0]   access_address;
  logic [127:0] access_data;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      access_toggle <= !access_toggle;
      access_write <= we_in;
      access_address <= addr_in;
      access_data <= wd_in;
    end
  end

endmodule

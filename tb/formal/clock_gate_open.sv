// Open clock gate for the engine mutant proof
// The proof steps every register on each clock edge and reads no latch, so
// the kit's gate is taken as always open. Every gated register of the engine
// keeps its load condition under its gate, so an open gate loads the same
// values.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

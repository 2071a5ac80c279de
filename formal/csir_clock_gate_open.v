// Clock gate held open, for proofs of the ungated behaviour
module csir_clock_gate (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  assign GCLK = CLK;

endmodule

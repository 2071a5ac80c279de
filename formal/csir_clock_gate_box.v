// Clock gate as a black box, for the hold proofs of gated registers
(* blackbox *)
module csir_clock_gate (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
endmodule

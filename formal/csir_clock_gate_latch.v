// Clock gate with the latch of the kit's cell, for proofs across gated clocks
module csir_clock_gate (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = ENA || SE;
    end
  end

  assign GCLK = CLK && enable;

endmodule

// Reset synchronizer with assertion and release both on the clock. rst_out_n
// is the synchronized reset; rst_early_n leads it by one cycle, so that the
// handshake registers that take it clear on the edge where rst_out_n asserts,
// one cycle before the logic behind them.
module csir_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_early_n,
  output wire rst_out_n
);

  wire synced_n;
  reg  rst_q;

  csir_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  always @(posedge clk) begin
    rst_q <= synced_n;
  end

  // The gates follow the flops, so shifted scan data never reaches the reset
  // nets while test_mode is high.
  assign rst_early_n = synced_n | test_mode;
  assign rst_out_n = rst_q | test_mode;

endmodule

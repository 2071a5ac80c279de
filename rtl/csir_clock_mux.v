// Register clock select: clk_reg in function, clk in test mode
module csir_clock_mux (
  input  wire clk_func,
  input  wire clk_test,
  input  wire test_mode,
  output wire clk_out
);

  // The library has no clock mux cell, and a mux left to synthesis came out
  // as an OA222 with a consensus term that let clk through with test_mode at
  // 0. An explicit AO22 keeps one AND gate per clock, so the held select cuts
  // the other clock. test_mode only changes while clk is stopped.
  wire test_mode_n;

  INVx1_ASAP7_75t_R u_select_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_func),
    .A2 (test_mode_n),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule

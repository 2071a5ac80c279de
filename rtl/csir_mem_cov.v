// One user's covariance and reference rows, 256 x 128
module csir_mem_cov (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  // The macro is clocked only in cycles that access it.
  wire ram_clk;

  csir_clock_gate u_gate (
    .CLK  (clk),
    .ENA  (ce),
    .SE   (scan_en),
    .GCLK (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

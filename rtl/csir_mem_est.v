// Record memory, one egress beat per row, 256 x 192
module csir_mem_est (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [191:0] wdata,
  output wire [191:0] rdata
);

  genvar part;

  generate
    for (part = 0; part < 3; part = part + 1) begin : g_part
      wire ram_clk;

      csir_clock_gate u_gate (
        .CLK  (clk),
        .ENA  (ce),
        .SE   (scan_en),
        .GCLK (ram_clk)
      );

      fakeram_256x64 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[64*part +: 64]),
        .rd_out  (rdata[64*part +: 64])
      );
    end
  endgenerate

endmodule

// The hop ping-pong memory, 128 rows of two 96-bit halves. Half 0 sits in
// bits 95:0 of a row and half 1 in bits 191:96, so half 0 covers part 0 and
// the low 32 bits of part 1, and half 1 the rest. A write goes to one half
// through the write mask. A read enables only the two parts that hold its
// half and returns that half in the next cycle.
module csir_mem_hop (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        wr_en,
  input  wire        wr_half,
  input  wire [6:0]  wr_addr,
  input  wire [95:0] wr_data,
  input  wire        rd_en,
  input  wire        rd_half,
  input  wire [6:0]  rd_addr,
  output wire [95:0] rd_data
);

  wire [191:0] row_wdata = {wr_data, wr_data};
  wire [191:0] row_mask = wr_half ? {{96{1'b1}}, {96{1'b0}}} : {{96{1'b0}}, {96{1'b1}}};
  wire [191:0] row_rdata;

  wire [2:0] part_wen;
  wire [2:0] part_ren;

  assign part_wen[0] = wr_en && !wr_half;
  assign part_wen[1] = wr_en;
  assign part_wen[2] = wr_en && wr_half;
  assign part_ren[0] = rd_en && !rd_half;
  assign part_ren[1] = rd_en;
  assign part_ren[2] = rd_en && rd_half;

  genvar part;

  generate
    for (part = 0; part < 3; part = part + 1) begin : g_part
      wire file_clk;

      // one gate for both ports, open in cycles that read or write the part
      csir_clock_gate u_gate (
        .CLK  (clk),
        .ENA  (part_wen[part] || part_ren[part]),
        .SE   (scan_en),
        .GCLK (file_clk)
      );

      fakeregfile_128x64 u_regfile (
        .wclk      (file_clk),
        .wen_in    (part_wen[part]),
        .waddr_in  (wr_addr),
        .wdata_in  (row_wdata[64*part +: 64]),
        .wmask_in  (row_mask[64*part +: 64]),
        .rclk      (file_clk),
        .ren_in    (part_ren[part]),
        .raddr_in  (rd_addr),
        .rdata_out (row_rdata[64*part +: 64])
      );
    end
  endgenerate

  // half select follows the read by one cycle
  reg read_half;

  always @(posedge clk) begin
    if (rd_en) begin
      read_half <= rd_half;
    end
  end

  assign rd_data = read_half ? row_rdata[191:96] : row_rdata[95:0];

endmodule

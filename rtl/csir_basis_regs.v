// The hop's basis Bold in flip-flops, 32 bins by 8 columns of c16. The
// sequencer writes four entries of one bin per cycle, in the row order of the
// basis memory (bin n, columns 4g..4g+3 at write address 2n + g). Each
// 128-bit write group has its own clock gate instead of an enable mux per
// flop. Engines read a whole bin or a whole column, both through an output
// register.
module csir_basis_regs (
  input  wire          clk,
  input  wire          scan_en,
  input  wire          wr_en,
  input  wire [5:0]    wr_addr,
  input  wire [127:0]  wr_data,
  input  wire [4:0]    row_addr,
  output reg  [255:0]  row_data,
  input  wire [2:0]    col_addr,
  output reg  [1023:0] col_data
);

  // entry (n, k) at bits [32*(8n + k) +: 32]
  wire [8191:0] entries;

  genvar group;

  generate
    for (group = 0; group < 64; group = group + 1) begin : g_group
      wire       group_clk;
      reg [127:0] group_data;

      csir_clock_gate u_gate (
        .CLK  (clk),
        .ENA  (wr_en && (wr_addr == group)),
        .SE   (scan_en),
        .GCLK (group_clk)
      );

      always @(posedge group_clk) begin
        group_data <= wr_data;
      end

      assign entries[128*group +: 128] = group_data;
    end
  endgenerate

  always @(posedge clk) begin
    row_data <= entries[256*row_addr +: 256];
  end

  genvar bin;

  generate
    for (bin = 0; bin < 32; bin = bin + 1) begin : g_bin
      always @(posedge clk) begin
        col_data[32*bin +: 32] <= entries[256*bin + 32*col_addr +: 32];
      end
    end
  endgenerate

endmodule

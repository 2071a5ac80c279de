// The hop's basis Bold in flip-flops, 32 bins by 8 columns of c16. The
// sequencer writes four entries of one bin per cycle, in the row order of the
// basis memory (bin n, columns 4g..4g+3 at write address 2n + g). Engines read
// a whole bin or a whole column, both through an output register.
module csir_basis_regs (
  input  wire          clk,
  input  wire          wr_en,
  input  wire [5:0]    wr_addr,
  input  wire [127:0]  wr_data,
  input  wire [4:0]    row_addr,
  output reg  [255:0]  row_data,
  input  wire [2:0]    col_addr,
  output reg  [1023:0] col_data
);

  // entry (n, k) at bits [32*(8n + k) +: 32]
  reg [8191:0] entries;

  always @(posedge clk) begin
    if (wr_en) begin
      entries[128*wr_addr +: 128] <= wr_data;
    end
  end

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

// Simulation model of the kit's 256x128 single-port RAM, with a plain write. The
// kit's own model ORs a write into the old row, which no real macro does.
// Read data leave the register on the edge that samples ce_in and addr_in,
// and are unknown after an edge without ce_in; a write returns the old row.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule

// The 256x64 memory cut down to the pins that it samples at each clock edge
module fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [63:0]  wd_in,
  output wire [63:0]  rd_out
);

  // Every edge toggles edge_seen, so an extra or a lost edge shows as well
  // as a pin that differs.
  reg        edge_seen;
  reg        ce_seen;
  reg        we_seen;
  reg [7:0]  addr_seen;
  reg [63:0] wd_seen;

  always @(posedge clk) begin
    edge_seen <= !edge_seen;
    ce_seen <= ce_in;
    we_seen <= we_in;
    addr_seen <= addr_in;
    wd_seen <= wd_in;
  end

  assign rd_out = 64'd0;

endmodule

module half_load (
  input  wire         clk,
  input  wire         load,
  input  wire         half,
  input  wire [95:0]  data,
  output reg  [191:0] samples
);
  always @(posedge clk)
    if (load)
      samples[96*half +: 96] <= data;
endmodule

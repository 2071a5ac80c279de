module half_load (
  input  wire         clk,
  input  wire         load,
  input  wire         half,
  input  wire [95:0]  data,
  output reg  [191:0] samples
);
  always @(posedge clk)
    if (load && half)
      samples[191:96] <= data;
    else if (load)
      samples[95:0] <= data;
endmodule

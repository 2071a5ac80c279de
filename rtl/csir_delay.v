// Register delay line for quasi-static buses and reset copies
module csir_delay #(
  parameter WIDTH  = 1,
  parameter STAGES = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  wire [WIDTH*(STAGES+1)-1:0] link;

  assign link[WIDTH-1:0] = d;

  genvar s;

  generate
    for (s = 0; s < STAGES; s = s + 1) begin : g_stage
      reg [WIDTH-1:0] stage_q;

      always @(posedge clk) begin
        stage_q <= link[WIDTH*s +: WIDTH];
      end

      assign link[WIDTH*(s+1) +: WIDTH] = stage_q;
    end
  endgenerate

  assign q = link[WIDTH*STAGES +: WIDTH];

endmodule

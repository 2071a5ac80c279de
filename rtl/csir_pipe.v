// Pipeline registers for a long run along the spine. The low CTRL bits are
// strobes with a synchronous reset; the rest are data that load only in a
// cycle with a strobe, so they hold still between transfers.
module csir_pipe #(
  parameter CTRL   = 1,
  parameter WIDTH  = 1,
  parameter STAGES = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  wire [WIDTH*(STAGES+1)-1:0] link;

  assign link[WIDTH-1:0] = d;

  genvar s;

  generate
    for (s = 0; s < STAGES; s = s + 1) begin : g_stage
      wire [WIDTH-1:0] stage_in = link[WIDTH*s +: WIDTH];
      reg  [CTRL-1:0]  strobe_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          strobe_q <= {CTRL{1'b0}};
        end else begin
          strobe_q <= stage_in[CTRL-1:0];
        end
      end

      if (WIDTH > CTRL) begin : g_data
        reg [WIDTH-1:CTRL] data_q;

        always @(posedge clk) begin
          if (|stage_in[CTRL-1:0]) begin
            data_q <= stage_in[WIDTH-1:CTRL];
          end
        end

        assign link[WIDTH*(s+1) +: WIDTH] = {data_q, strobe_q};
      end else begin : g_strobe
        assign link[WIDTH*(s+1) +: WIDTH] = strobe_q;
      end
    end
  endgenerate

  assign q = link[WIDTH*STAGES +: WIDTH];

endmodule

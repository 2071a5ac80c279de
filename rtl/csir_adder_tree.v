// Cross-lane sum of the MAC accumulators, two cycles from acc to sum
module csir_adder_tree #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire [40*LANES-1:0] acc_i,
  input  wire [40*LANES-1:0] acc_q,
  output reg  [42:0]         sum_i,
  output reg  [42:0]         sum_q
);

  // lanes 0..3 and 4..LANES-1, zero-padded to eight
  wire [319:0] pad_i;
  wire [319:0] pad_q;

  assign pad_i[40*LANES-1:0] = acc_i;
  assign pad_q[40*LANES-1:0] = acc_q;

  generate
    if (LANES < 8) begin : g_pad
      assign pad_i[319:40*LANES] = {(320-40*LANES){1'b0}};
      assign pad_q[319:40*LANES] = {(320-40*LANES){1'b0}};
    end
  endgenerate

  function [41:0] sign42;
    input [39:0] value;
    begin
      sign42 = {{2{value[39]}}, value};
    end
  endfunction

  // first stage, two sums of four
  reg [41:0] low_i;
  reg [41:0] low_q;
  reg [41:0] high_i;
  reg [41:0] high_q;

  always @(posedge clk) begin
    low_i <= sign42(pad_i[0 +: 40]) + sign42(pad_i[40 +: 40]) + sign42(pad_i[80 +: 40]) + sign42(pad_i[120 +: 40]);
    low_q <= sign42(pad_q[0 +: 40]) + sign42(pad_q[40 +: 40]) + sign42(pad_q[80 +: 40]) + sign42(pad_q[120 +: 40]);
    high_i <= sign42(pad_i[160 +: 40]) + sign42(pad_i[200 +: 40]) + sign42(pad_i[240 +: 40]) + sign42(pad_i[280 +: 40]);
    high_q <= sign42(pad_q[160 +: 40]) + sign42(pad_q[200 +: 40]) + sign42(pad_q[240 +: 40]) + sign42(pad_q[280 +: 40]);
  end

  // second stage
  always @(posedge clk) begin
    sum_i <= {low_i[41], low_i} + {high_i[41], high_i};
    sum_q <= {low_q[41], low_q} + {high_q[41], high_q};
  end

endmodule

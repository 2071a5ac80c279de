// A complex multiply-accumulate lane. Each command is registered on entry,
// multiplied in the second stage and accumulated in the third, so acc shows
// a command three cycles after it is presented and a new command can follow
// every cycle. The product takes three real multipliers instead of four:
// k1 = bI (aI + aQ), k2 = aI (bQ - bI) and k3 = aQ (bI + bQ) give
// I = k1 - k3 and Q = k1 + k2, with the signs of bQ turned for conj_b. The
// subtractions are folded into a carry-save step in front of the accumulator
// adder, so the third stage holds a single 40-bit carry chain.
module csir_mac_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        valid,
  input  wire [1:0]  op,
  input  wire [31:0] a,
  input  wire [31:0] b,
  input  wire        conj_b,
  input  wire [39:0] preload_i,
  input  wire [39:0] preload_q,
  output wire [39:0] acc_i,
  output wire [39:0] acc_q
);

  localparam [1:0] OP_MAC  = 2'd0;
  localparam [1:0] OP_LOAD = 2'd2;

  // input stage, with the pre-additions of the three products
  wire signed [15:0] cmd_a_i = a[15:0];
  wire signed [15:0] cmd_a_q = a[31:16];
  wire signed [15:0] cmd_b_i = b[15:0];
  wire signed [15:0] cmd_b_q = b[31:16];

  // plain: bQ - bI and bI + bQ; conj_b: bQ + bI and bI - bQ
  wire signed [16:0] cmd_sum_a = cmd_a_i + cmd_a_q;
  wire signed [16:0] cmd_sum_q = conj_b ? (cmd_b_q + cmd_b_i) : (cmd_b_q - cmd_b_i);
  wire signed [16:0] cmd_sum_i = conj_b ? (cmd_b_i - cmd_b_q) : (cmd_b_i + cmd_b_q);

  reg               in_valid;
  reg [1:0]         in_op;
  reg signed [15:0] in_a_i;
  reg signed [15:0] in_a_q;
  reg signed [15:0] in_b_i;
  reg signed [16:0] in_sum_a;
  reg signed [16:0] in_sum_q;
  reg signed [16:0] in_sum_i;
  reg               in_conj;
  reg [39:0]        in_preload_i;
  reg [39:0]        in_preload_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= valid && (op != 2'd3);
    end
  end

  always @(posedge clk) begin
    in_op <= op;
    in_a_i <= cmd_a_i;
    in_a_q <= cmd_a_q;
    in_b_i <= cmd_b_i;
    in_sum_a <= cmd_sum_a;
    in_sum_q <= cmd_sum_q;
    in_sum_i <= cmd_sum_i;
    in_conj <= conj_b;
  end

  // The preload moves with its command, so it needs no load enable. Outside
  // a LOAD the engines drive it to zero and it does not toggle.
  always @(posedge clk) begin
    in_preload_i <= preload_i;
    in_preload_q <= preload_q;
  end

  // multiply stage
  reg               mul_valid;
  reg [1:0]         mul_op;
  reg               mul_conj;
  reg signed [32:0] mul_k1;
  reg signed [32:0] mul_k2;
  reg signed [32:0] mul_k3;
  reg [39:0]        mul_preload_i;
  reg [39:0]        mul_preload_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    mul_op <= in_op;
    mul_conj <= in_conj;
    mul_k1 <= in_b_i * in_sum_a;
    mul_k2 <= in_a_i * in_sum_q;
    mul_k3 <= in_a_q * in_sum_i;
  end

  always @(posedge clk) begin
    mul_preload_i <= in_preload_i;
    mul_preload_q <= in_preload_q;
  end

  // products, sign-extended to the accumulator width
  wire [39:0] k1_wide = {{7{mul_k1[32]}}, mul_k1};
  wire [39:0] k2_wide = {{7{mul_k2[32]}}, mul_k2};
  wire [39:0] k3_wide = {{7{mul_k3[32]}}, mul_k3};

  // I = k1 - k3, Q = k1 + k2, or k1 - k2 with conj_b. A subtracted term
  // enters inverted with a carry-in of one, because ~x + 1 equals -x.
  wire [39:0] i_term = ~k3_wide;
  wire [39:0] q_term = mul_conj ? ~k2_wide : k2_wide;
  wire        i_carry = 1'b1;
  wire        q_carry = mul_conj;

  // accumulate stage, CLR starts from zero
  reg [39:0] acc_i_reg;
  reg [39:0] acc_q_reg;

  wire [39:0] base_i = (mul_op == OP_MAC) ? acc_i_reg : (mul_op == OP_LOAD) ? mul_preload_i : 40'd0;
  wire [39:0] base_q = (mul_op == OP_MAC) ? acc_q_reg : (mul_op == OP_LOAD) ? mul_preload_q : 40'd0;

  // carry-save step
  wire [39:0] save_i = base_i ^ k1_wide ^ i_term;
  wire [38:0] carry_i = (base_i[38:0] & k1_wide[38:0]) | (base_i[38:0] & i_term[38:0]) | (k1_wide[38:0] & i_term[38:0]);
  wire [39:0] save_q = base_q ^ k1_wide ^ q_term;
  wire [38:0] carry_q = (base_q[38:0] & k1_wide[38:0]) | (base_q[38:0] & q_term[38:0]) | (k1_wide[38:0] & q_term[38:0]);

  wire [39:0] next_i = save_i + {carry_i, i_carry};
  wire [39:0] next_q = save_q + {carry_q, q_carry};

  always @(posedge clk) begin
    if (mul_valid) begin
      acc_i_reg <= next_i;
      acc_q_reg <= next_q;
    end
  end

  assign acc_i = acc_i_reg;
  assign acc_q = acc_q_reg;

endmodule

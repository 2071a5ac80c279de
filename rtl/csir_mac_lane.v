// A complex multiply-accumulate lane. Each command is registered on entry,
// multiplied in the second stage and accumulated in the third, so acc shows
// a command three cycles after it is presented and a new command can follow
// every cycle. The conjugate and the I-term subtraction are folded into a
// carry-save step in front of the accumulator adder, so the third stage
// holds a single 40-bit carry chain.
module csir_mac_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        valid,
  input  wire [1:0]  op,
  input  wire [31:0] a,
  input  wire [31:0] b,
  input  wire        conj_b,
  input  wire [1:0]  pshift,
  input  wire [39:0] preload_i,
  input  wire [39:0] preload_q,
  output wire [39:0] acc_i,
  output wire [39:0] acc_q
);

  localparam [1:0] OP_MAC  = 2'd0;
  localparam [1:0] OP_LOAD = 2'd2;

  // input stage
  reg        in_valid;
  reg [1:0]  in_op;
  reg [31:0] in_a;
  reg [31:0] in_b;
  reg        in_conj;
  reg [1:0]  in_shift;
  reg [39:0] in_preload_i;
  reg [39:0] in_preload_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= valid && (op != 2'd3);
    end
  end

  always @(posedge clk) begin
    in_op <= op;
    in_a <= a;
    in_b <= b;
    in_conj <= conj_b;
    in_shift <= pshift;
  end

  always @(posedge clk) begin
    if (valid && (op == OP_LOAD)) begin
      in_preload_i <= preload_i;
      in_preload_q <= preload_q;
    end
  end

  // multiply stage
  wire signed [15:0] a_i = in_a[15:0];
  wire signed [15:0] a_q = in_a[31:16];
  wire signed [15:0] b_i = in_b[15:0];
  wire signed [15:0] b_q = in_b[31:16];

  reg               mul_valid;
  reg [1:0]         mul_op;
  reg               mul_conj;
  reg [1:0]         mul_shift;
  reg signed [31:0] mul_ii;
  reg signed [31:0] mul_qq;
  reg signed [31:0] mul_iq;
  reg signed [31:0] mul_qi;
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
    mul_shift <= in_shift;
    mul_ii <= a_i * b_i;
    mul_qq <= a_q * b_q;
    mul_iq <= a_i * b_q;
    mul_qi <= a_q * b_i;
  end

  always @(posedge clk) begin
    if (in_valid && (in_op == OP_LOAD)) begin
      mul_preload_i <= in_preload_i;
      mul_preload_q <= in_preload_q;
    end
  end

  // shifted partial products, sign-extended to the accumulator width
  wire [39:0] ii_ext = {{8{mul_ii[31]}}, mul_ii};
  wire [39:0] qq_ext = {{8{mul_qq[31]}}, mul_qq};
  wire [39:0] iq_ext = {{8{mul_iq[31]}}, mul_iq};
  wire [39:0] qi_ext = {{8{mul_qi[31]}}, mul_qi};

  wire [39:0] ii_shift = ii_ext << mul_shift;
  wire [39:0] qq_shift = qq_ext << mul_shift;
  wire [39:0] iq_shift = iq_ext << mul_shift;
  wire [39:0] qi_shift = qi_ext << mul_shift;

  // Plain product: I = ii - qq, Q = qi + iq. With conj_b: I = ii + qq,
  // Q = qi - iq. A subtracted term enters inverted with a carry-in of one,
  // because ~(x << s) + 1 equals -(x << s).
  wire [39:0] i_term = mul_conj ? qq_shift : ~qq_shift;
  wire [39:0] q_term = mul_conj ? ~iq_shift : iq_shift;
  wire        i_carry = ~mul_conj;
  wire        q_carry = mul_conj;

  // accumulate stage, CLR starts from zero
  reg [39:0] acc_i_reg;
  reg [39:0] acc_q_reg;

  wire [39:0] base_i = (mul_op == OP_MAC) ? acc_i_reg : (mul_op == OP_LOAD) ? mul_preload_i : 40'd0;
  wire [39:0] base_q = (mul_op == OP_MAC) ? acc_q_reg : (mul_op == OP_LOAD) ? mul_preload_q : 40'd0;

  // carry-save step
  wire [39:0] save_i = base_i ^ ii_shift ^ i_term;
  wire [38:0] carry_i = (base_i[38:0] & ii_shift[38:0]) | (base_i[38:0] & i_term[38:0]) | (ii_shift[38:0] & i_term[38:0]);
  wire [39:0] save_q = base_q ^ qi_shift ^ q_term;
  wire [38:0] carry_q = (base_q[38:0] & qi_shift[38:0]) | (base_q[38:0] & q_term[38:0]) | (qi_shift[38:0] & q_term[38:0]);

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

// Fits one hop to the user's basis. The loaded matrix A, the hop's Gram
// matrix plus half that of the user's earlier bins, is built on lanes 0..3
// from basis rows and factored on lane 0 with one reciprocal square root per
// pivot, while the first group's chains fill the pivots' latency. The
// antennas then pass through the lanes in groups of LANES, one antenna per
// lane: on a hop index seen before, a first pass predicts the hop's bins from
// the reference and sums rho, from which p follows, and every hop's last pass
// predicts again, fits the residual, adds the turned reference and writes cq
// to estimates row 4a + 3. A hop on a new index next to a measured one first
// runs the junction, a 3-tap predictor solved on the same factor positions,
// whose pass gives rho. On a join, a hop on a new index between two measured
// ones, the junction runs again towards the index above and w turns that
// side onto the hop. A reference solve factors the new basis's Gram matrix
// over the measured bins and turns the targets in the estimates memory into
// the reference rows. Operations issue in program order behind a small
// scoreboard, and an operand that returns in the cycle of issue is taken
// from the rounding.
module csir_fit #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                start,
  input  wire                reference_solve,
  output reg                 done,
  output reg  [15:0]         p_i,
  output reg  [15:0]         p_q,
  output reg                 fit_join,
  output reg  [15:0]         fit_w_i,
  output reg  [15:0]         fit_w_q,

  /* verilator lint_off UNUSEDSIGNAL */
  // hop context
  input  wire [2:0]          hop_user,
  input  wire [1:0]          hop_index,
  input  wire                user_valid,
  input  wire [3:0]          user_seen,
  input  wire [3:0]          user_exp,
  input  wire [15:0]         user_max_diag,
  input  wire [15:0]         cfg_lambda,
  input  wire [15:0]         cfg_eps,
  input  wire [15:0]         cfg_delta,
  input  wire                half,

  // lanes and adder tree
  output reg  [LANES-1:0]    lane_valid,
  output reg  [2*LANES-1:0]  lane_op,
  output reg  [32*LANES-1:0] lane_a,
  output reg  [32*LANES-1:0] lane_b,
  output reg  [LANES-1:0]    lane_conj,
  output reg  [40*LANES-1:0] lane_preload_i,
  output reg  [40*LANES-1:0] lane_preload_q,
  input  wire [40*LANES-1:0] lane_acc_i,
  input  wire [40*LANES-1:0] lane_acc_q,
  input  wire [42:0]         tree_sum_i,
  input  wire [42:0]         tree_sum_q,

  // reciprocal square root
  output reg                 rsq_valid,
  output reg  [39:0]         rsq_x,
  input  wire                rsq_out_valid,
  input  wire [15:0]         rsq_m,
  input  wire [5:0]          rsq_k,
  input  wire                rsq_zero,

  // memories
  output reg                 hop_rd_en,
  output reg  [6:0]          hop_rd_addr,
  input  wire [95:0]         hop_rd_data,
  output reg                 est_ce,
  output reg                 est_we,
  output reg  [7:0]          est_addr,
  output wire [191:0]        est_wdata,
  input  wire [191:0]        est_rdata,
  input  wire                est_grant,
  output reg                 cov_ce,
  output reg                 cov_we,
  output reg  [7:0]          cov_addr,
  output reg  [127:0]        cov_wdata,
  input  wire [127:0]        cov_rdata,
  output wire                bas_ce,
  output wire                bas_we,
  output wire [7:0]          bas_addr,
  output wire [127:0]        bas_wdata,
  input  wire [127:0]        bas_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam integer GROUPS = (64 + LANES - 1) / LANES;
  localparam integer GROUP_FINAL = GROUPS - 1;
  localparam integer NARROW_LAST = 2 * LANES + 4;
  localparam [5:0] LOAD_NARROW_LAST = NARROW_LAST[5:0];
  localparam [4:0] GROUP_LAST = GROUP_FINAL[4:0];
  localparam [6:0] GROUP_STRIDE = LANES[6:0];
  localparam [3:0] STEP_COUNT = LANES[3:0];

  // diagonal load of a reference solve
  localparam [15:0] REFERENCE_LOAD = 16'd16;

  // operation kinds
  localparam [3:0] K_JOIN = 4'd0;
  localparam [3:0] K_GRAM = 4'd1;
  localparam [3:0] K_CHAIN = 4'd2;
  localparam [3:0] K_SCALE = 4'd3;
  localparam [3:0] K_RHS = 4'd4;
  localparam [3:0] K_MULT = 4'd5;
  localparam [3:0] K_SUB = 4'd6;
  localparam [3:0] K_RHO = 4'd7;
  localparam [3:0] K_PRED = 4'd8;
  localparam [3:0] K_RES = 4'd9;
  localparam [3:0] K_TURN = 4'd10;
  localparam [3:0] K_SQUARE = 4'd11;
  localparam [3:0] K_PHASE = 4'd12;
  localparam [3:0] K_JSUM = 4'd13;
  localparam [3:0] K_JPRED = 4'd14;
  localparam [3:0] K_JRHO = 4'd15;

  // lane commands
  localparam [1:0] OP_MAC = 2'd0;
  localparam [1:0] OP_CLR = 2'd1;
  localparam [1:0] OP_LOAD = 2'd2;

  // A chain that starts from a scaled value, such as z << 14, starts with a
  // product by 2^14, so the lanes need no preload for it.
  localparam [31:0] SCALE_14 = 32'h0000_4000;

  // phases
  localparam [2:0] P_IDLE = 3'd0;
  localparam [2:0] P_GRAM = 3'd1;
  localparam [2:0] P_GRAM_DRAIN = 3'd2;
  localparam [2:0] P_CHOL = 3'd3;
  localparam [2:0] P_GROUP = 3'd4;
  localparam [2:0] P_FLUSH = 3'd5;
  localparam [2:0] P_PHASE = 3'd6;
  localparam [2:0] P_JSUM = 3'd7;

  // Cholesky steps
  localparam [2:0] C_PIVOT = 3'd0;
  localparam [2:0] C_COLUMN = 3'd1;
  localparam [2:0] C_SCALE = 3'd2;
  localparam [2:0] C_FINISH = 3'd3;
  localparam [2:0] C_FILL = 3'd4;
  localparam [2:0] C_BACK = 3'd5;
  localparam [2:0] C_BACK_SCALE = 3'd6;

  // junction sum steps
  localparam [1:0] J_WAIT = 2'd0;
  localparam [1:0] J_LOAD = 2'd1;
  localparam [1:0] J_SHIFT = 2'd2;
  localparam [1:0] J_STORE = 2'd3;

  // steps from rho to p
  localparam [2:0] F_SETTLE = 3'd0;
  localparam [2:0] F_NORM = 3'd1;
  localparam [2:0] F_SHIFT = 3'd2;
  localparam [2:0] F_JOIN = 3'd3;
  localparam [2:0] F_SQUARE = 3'd4;
  localparam [2:0] F_ROOT = 3'd5;
  localparam [2:0] F_PRODUCT = 3'd6;
  localparam [2:0] F_FINISH = 3'd7;

  // program blocks; a pair is rho in the first pass and the residual in the second
  localparam [2:0] B_RHS = 3'd0;
  localparam [2:0] B_FMULT = 3'd1;
  localparam [2:0] B_FSUB = 3'd2;
  localparam [2:0] B_BMULT = 3'd3;
  localparam [2:0] B_BSUB = 3'd4;
  localparam [2:0] B_TURN = 3'd5;
  localparam [2:0] B_PRED = 3'd6;
  localparam [2:0] B_PAIR = 3'd7;

  // limits of half a Gram entry, rnd(GS, 1) for I and floor(GS / 2) for Q
  localparam signed [22:0] HALF_HIGH_I = 23'sd16384;
  localparam signed [22:0] HALF_LOW_I = -23'sd16383;
  localparam signed [22:0] HALF_HIGH_Q = 23'sd16383;
  localparam signed [22:0] HALF_LOW_Q = -23'sd16384;

  integer l;
  integer m;
  integer n;
  integer field;
  integer position_read;

  // unused shared outputs
  assign bas_we = 1'b0;
  assign bas_wdata = 128'd0;

  // packed position of L[row][col], row > col
  function [4:0] slot_of;
    input [2:0] row;
    input [2:0] col;
    reg [4:0] base;
    begin
      case (row)
        3'd2: base = 5'd1;
        3'd3: base = 5'd3;
        3'd4: base = 5'd6;
        3'd5: base = 5'd10;
        3'd6: base = 5'd15;
        3'd7: base = 5'd21;
        default: base = 5'd0;
      endcase
      slot_of = base + {2'b00, col};
    end
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  // sat16(rnd(value, shift)), shift 12, 14, 15 or 16. The saturation is
  // decided from the field before rounding, so only 16 bits are incremented.
  function [15:0] round16;
    input [39:0] value;
    input [1:0]  shift;
    reg [27:0] field;
    reg        half_bit;
    reg        high;
    reg        low;
    begin
      case (shift)
        2'd0: begin
          field = value[39:12];
          half_bit = value[11];
        end
        2'd1: begin
          field = {{2{value[39]}}, value[39:14]};
          half_bit = value[13];
        end
        2'd2: begin
          field = {{3{value[39]}}, value[39:15]};
          half_bit = value[14];
        end
        default: begin
          field = {{4{value[39]}}, value[39:16]};
          half_bit = value[15];
        end
      endcase
      high = !field[27] && ((field[26:15] != 12'd0) || ((field[14:0] == 15'h7FFF) && half_bit));
      low = field[27] && ((field[26:15] != 12'hFFF) || (field[14:0] == 15'd0));
      if (high) begin
        round16 = 16'h7FFF;
      end else if (low) begin
        round16 = 16'h8001;
      end else begin
        round16 = field[15:0] + {15'd0, half_bit};
      end
    end
  endfunction

  // rnd(value, 11) saturated to 16 bits, or to 12 bits when narrow, in the
  // same way as round16
  function [15:0] round11;
    input [39:0] value;
    input        narrow;
    reg [28:0] field;
    reg        half_bit;
    reg        high;
    reg        low;
    begin
      field = value[39:11];
      half_bit = value[10];
      if (narrow) begin
        high = !field[28] && ((field[27:11] != 17'd0) || ((field[10:0] == 11'h7FF) && half_bit));
        low = field[28] && ((field[27:11] != 17'h1FFFF) || (field[10:0] == 11'd0));
      end else begin
        high = !field[28] && ((field[27:15] != 13'd0) || ((field[14:0] == 15'h7FFF) && half_bit));
        low = field[28] && ((field[27:15] != 13'h1FFF) || (field[14:0] == 15'd0));
      end
      if (high) begin
        round11 = narrow ? 16'h07FF : 16'h7FFF;
      end else if (low) begin
        round11 = narrow ? 16'hF801 : 16'h8001;
      end else begin
        round11 = field[15:0] + {15'd0, half_bit};
      end
    end
  endfunction

  // sat12(rnd(value, 4))
  function [11:0] round12;
    input [15:0] value;
    reg [12:0] sum;
    begin
      sum = {value[15], value[15:4]} + {12'd0, value[3]};
      if (!sum[12] && sum[11]) begin
        round12 = 12'h7FF;
      end else if (sum[12] && (!sum[11] || (sum[10:0] == 11'd0))) begin
        round12 = 12'h801;
      end else begin
        round12 = sum[11:0];
      end
    end
  endfunction

  // Half of a Gram sum of the earlier bins, from the unrounded sum: I is
  // rnd(sat16(rnd(sum, 16)), 1) = floor((sum + 3 * 2^15) / 2^17) and Q is
  // floor(sat16(rnd(sum, 16)) / 2) = floor((sum + 2^15) / 2^17), each limited
  // to what the saturated GS gives.
  function [15:0] halve;
    input [39:0] value;
    input        upper;
    reg signed [22:0] field;
    reg               carry;
    reg               high;
    reg               low;
    begin
      field = value[39:17];
      if (upper) begin
        carry = value[16] || value[15];
        high = (field > HALF_HIGH_I) || ((field == HALF_HIGH_I) && carry);
        low = (field < HALF_LOW_I - 23'sd1) || ((field == HALF_LOW_I - 23'sd1) && !carry);
      end else begin
        carry = value[16] && value[15];
        high = (field > HALF_HIGH_Q) || ((field == HALF_HIGH_Q) && carry);
        low = (field < HALF_LOW_Q - 23'sd1) || ((field == HALF_LOW_Q - 23'sd1) && !carry);
      end
      if (high) begin
        halve = upper ? HALF_HIGH_I[15:0] : HALF_HIGH_Q[15:0];
      end else if (low) begin
        halve = upper ? HALF_LOW_I[15:0] : HALF_LOW_Q[15:0];
      end else begin
        halve = field[15:0] + {15'd0, carry};
      end
    end
  endfunction

  // sat16 of a value already shifted down by one less than the rounding shift
  function [15:0] finish16;
    input [39:0] value;
    reg [40:0] sum;
    reg [39:0] halved;
    begin
      sum = {value[39], value} + 41'd1;
      halved = sum[40:1];
      if (!halved[39] && (halved[38:15] != 24'd0)) begin
        finish16 = 16'h7FFF;
      end else if (halved[39] && ((halved[38:15] != 24'hFFFFFF) || (halved[14:0] == 15'd0))) begin
        finish16 = 16'h8001;
      end else begin
        finish16 = halved[15:0];
      end
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // sat16(a + b)
  function [15:0] add16;
    input [15:0] a;
    input [15:0] b;
    reg [16:0] sum;
    begin
      sum = {a[15], a} + {b[15], b};
      if (!sum[16] && sum[15]) begin
        add16 = 16'h7FFF;
      end else if (sum[16] && (!sum[15] || (sum[14:0] == 15'd0))) begin
        add16 = 16'h8001;
      end else begin
        add16 = sum[15:0];
      end
    end
  endfunction

  function [15:0] negate16;
    input [15:0] value;
    begin
      negate16 = 16'd0 - value;
    end
  endfunction

  // c12 sample to c16
  function automatic [31:0] widen;
    input [23:0] sample;
    begin
      widen = {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
    end
  endfunction

  // c14 sample or residual to c16
  function [31:0] widen14;
    input [27:0] sample;
    begin
      widen14 = {{2{sample[27]}}, sample[27:14], {2{sample[13]}}, sample[13:0]};
    end
  endfunction

  // c12 sample to c14
  function [27:0] sample14;
    input [23:0] sample;
    begin
      sample14 = {{2{sample[23]}}, sample[23:12], {2{sample[11]}}, sample[11:0]};
    end
  endfunction

  // lowest hop index of a mask above index after, or from 0 when first
  function [2:0] next_block;
    input [3:0] mask;
    input [1:0] after;
    input       first;
    reg   [3:0] above;
    begin
      case (after)
        2'd0: above = {mask[3:1], 1'b0};
        2'd1: above = {mask[3:2], 2'b00};
        2'd2: above = {mask[3], 3'b000};
        default: above = 4'd0;
      endcase
      if (first) begin
        above = mask;
      end
      if (above[0]) begin
        next_block = 3'b100;
      end else if (above[1]) begin
        next_block = 3'b101;
      end else if (above[2]) begin
        next_block = 3'b110;
      end else if (above[3]) begin
        next_block = 3'b111;
      end else begin
        next_block = 3'b000;
      end
    end
  endfunction

  // Junction sums, in the order G00, G11, G22, v0, v1, v2, G01, G02, G12.
  // The hop is read in bin order, so a lane takes the later sample of its
  // product from the beat and the earlier one a lag back: conj(earlier) later.
  // The sum is then taken conjugated where the model's is conj(later)
  // earlier, and only the products at the model's bins are kept, from the
  // lowest later bin on. Each returns {conjugate, lag, lowest later bin}.
  function [5:0] junction_pass;
    input [3:0] sum;
    input       down;
    begin
      case (sum)
        4'd0: junction_pass = down ? {1'b0, 2'd0, 3'd1} : {1'b0, 2'd0, 3'd2};
        4'd1: junction_pass = down ? {1'b0, 2'd0, 3'd2} : {1'b0, 2'd0, 3'd1};
        4'd2: junction_pass = down ? {1'b0, 2'd0, 3'd3} : {1'b0, 2'd0, 3'd0};
        4'd3: junction_pass = down ? {1'b1, 2'd1, 3'd1} : {1'b0, 2'd1, 3'd3};
        4'd4: junction_pass = down ? {1'b1, 2'd2, 3'd2} : {1'b0, 2'd2, 3'd3};
        4'd5: junction_pass = down ? {1'b1, 2'd3, 3'd3} : {1'b0, 2'd3, 3'd3};
        4'd6: junction_pass = down ? {1'b0, 2'd1, 3'd2} : {1'b1, 2'd1, 3'd2};
        4'd7: junction_pass = down ? {1'b0, 2'd2, 3'd3} : {1'b1, 2'd2, 3'd2};
        default: junction_pass = down ? {1'b0, 2'd1, 3'd3} : {1'b1, 2'd1, 3'd1};
      endcase
    end
  endfunction

  // Normalizer steps of the junction. Steps 0 to 5 take sums 0 to 5 (G00,
  // G11, G22, v0, v1, v2) to their own exponents at positions 13 to 18, and
  // steps 6 to 11 align them into the factor's positions: G off the diagonal
  // at (1,0), (2,0) and (2,1), v as row 3, so that the factorization's row 3
  // is the forward substitution, the predictor as row 4 and the diagonal of G
  // in row 5. Steps 12 to 14 take sums 6 to 8 (G01, G02, G12) at the shift.
  // A join reads five sums more, those of the other side that the first
  // nine do not hold (G22, v0, v1, v2 and G01 of the side above), in steps
  // 15 to 19 to positions 19 to 23, and steps 20 to 28 align the side
  // above's matrix from them and from sums 0, 1, 3 and 4, since the hop's
  // samples taken the other way round give the same products. The extra
  // sums' exponents take the places of those of sums 2 and 5, which steps 8
  // and 11 have used. Each returns {target, exponent, read position, write
  // position}.
  function [14:0] junction_route;
    input [4:0] step;
    begin
      case (step)
        5'd6: junction_route = {1'b0, 4'd0, 5'd13, 5'd10};
        5'd7: junction_route = {1'b0, 4'd1, 5'd14, 5'd11};
        5'd8: junction_route = {1'b0, 4'd2, 5'd15, 5'd12};
        5'd9: junction_route = {1'b1, 4'd3, 5'd16, 5'd3};
        5'd10: junction_route = {1'b1, 4'd4, 5'd17, 5'd4};
        5'd11: junction_route = {1'b1, 4'd5, 5'd18, 5'd5};
        5'd12: junction_route = {1'b0, 4'd0, 5'd0, 5'd0};
        5'd13: junction_route = {1'b0, 4'd0, 5'd0, 5'd1};
        5'd14: junction_route = {1'b0, 4'd0, 5'd0, 5'd2};
        5'd15: junction_route = {1'b0, 4'd2, 5'd0, 5'd19};
        5'd16: junction_route = {1'b0, 4'd5, 5'd0, 5'd20};
        5'd17: junction_route = {1'b0, 4'd6, 5'd0, 5'd21};
        5'd18: junction_route = {1'b0, 4'd7, 5'd0, 5'd22};
        5'd19: junction_route = {1'b0, 4'd8, 5'd0, 5'd23};
        5'd20: junction_route = {1'b0, 4'd1, 5'd14, 5'd10};
        5'd21: junction_route = {1'b0, 4'd0, 5'd13, 5'd11};
        5'd22: junction_route = {1'b0, 4'd2, 5'd19, 5'd12};
        5'd23: junction_route = {1'b1, 4'd5, 5'd20, 5'd3};
        5'd24: junction_route = {1'b1, 4'd6, 5'd21, 5'd4};
        5'd25: junction_route = {1'b1, 4'd7, 5'd22, 5'd5};
        5'd26: junction_route = {1'b0, 4'd8, 5'd23, 5'd0};
        5'd27: junction_route = {1'b0, 4'd4, 5'd17, 5'd1};
        5'd28: junction_route = {1'b0, 4'd3, 5'd16, 5'd2};
        default: junction_route = {1'b0, step[3:0], 5'd0, step + 5'd13};
      endcase
    end
  endfunction

  // Group program, block kind and index. The first sixteen blocks predict the
  // hop's bins, each prediction followed by the pair operation of the bin
  // before it. The right-hand-side chains fill the latency of the forward
  // steps, and each back step is followed by the turn of the coefficient it
  // has just finished. The first pass runs blocks 0 to 15, the second pass 0
  // to 61, and a user without a reference 16 to 61.
  function [5:0] block_of;
    input [5:0] index;
    begin
      case (index)
        6'd0: block_of = {B_PRED, 3'd0};
        6'd1: block_of = {B_PRED, 3'd1};
        6'd2: block_of = {B_PAIR, 3'd0};
        6'd3: block_of = {B_PRED, 3'd2};
        6'd4: block_of = {B_PAIR, 3'd1};
        6'd5: block_of = {B_PRED, 3'd3};
        6'd6: block_of = {B_PAIR, 3'd2};
        6'd7: block_of = {B_PRED, 3'd4};
        6'd8: block_of = {B_PAIR, 3'd3};
        6'd9: block_of = {B_PRED, 3'd5};
        6'd10: block_of = {B_PAIR, 3'd4};
        6'd11: block_of = {B_PRED, 3'd6};
        6'd12: block_of = {B_PAIR, 3'd5};
        6'd13: block_of = {B_PRED, 3'd7};
        6'd14: block_of = {B_PAIR, 3'd6};
        6'd15: block_of = {B_PAIR, 3'd7};
        6'd16: block_of = {B_RHS, 3'd0};
        6'd17: block_of = {B_RHS, 3'd1};
        6'd18: block_of = {B_FMULT, 3'd0};
        6'd19: block_of = {B_RHS, 3'd2};
        6'd20: block_of = {B_FSUB, 3'd1};
        6'd21: block_of = {B_RHS, 3'd3};
        6'd22: block_of = {B_FMULT, 3'd1};
        6'd23: block_of = {B_RHS, 3'd4};
        6'd24: block_of = {B_FSUB, 3'd2};
        6'd25: block_of = {B_RHS, 3'd5};
        6'd26: block_of = {B_FMULT, 3'd2};
        6'd27: block_of = {B_RHS, 3'd6};
        6'd28: block_of = {B_FSUB, 3'd3};
        6'd29: block_of = {B_RHS, 3'd7};
        6'd30: block_of = {B_FMULT, 3'd3};
        6'd31: block_of = {B_FSUB, 3'd4};
        6'd32: block_of = {B_FMULT, 3'd4};
        6'd33: block_of = {B_FSUB, 3'd5};
        6'd34: block_of = {B_FMULT, 3'd5};
        6'd35: block_of = {B_FSUB, 3'd6};
        6'd36: block_of = {B_FMULT, 3'd6};
        6'd37: block_of = {B_FSUB, 3'd7};
        6'd38: block_of = {B_FMULT, 3'd7};
        6'd39: block_of = {B_BMULT, 3'd7};
        6'd40: block_of = {B_BSUB, 3'd6};
        6'd41: block_of = {B_TURN, 3'd7};
        6'd42: block_of = {B_BMULT, 3'd6};
        6'd43: block_of = {B_BSUB, 3'd5};
        6'd44: block_of = {B_TURN, 3'd6};
        6'd45: block_of = {B_BMULT, 3'd5};
        6'd46: block_of = {B_BSUB, 3'd4};
        6'd47: block_of = {B_TURN, 3'd5};
        6'd48: block_of = {B_BMULT, 3'd4};
        6'd49: block_of = {B_BSUB, 3'd3};
        6'd50: block_of = {B_TURN, 3'd4};
        6'd51: block_of = {B_BMULT, 3'd3};
        6'd52: block_of = {B_BSUB, 3'd2};
        6'd53: block_of = {B_TURN, 3'd3};
        6'd54: block_of = {B_BMULT, 3'd2};
        6'd55: block_of = {B_BSUB, 3'd1};
        6'd56: block_of = {B_TURN, 3'd2};
        6'd57: block_of = {B_BMULT, 3'd1};
        6'd58: block_of = {B_BSUB, 3'd0};
        6'd59: block_of = {B_TURN, 3'd1};
        6'd60: block_of = {B_BMULT, 3'd0};
        default: block_of = {B_TURN, 3'd0};
      endcase
    end
  endfunction

  localparam [5:0] BLOCK_RHO_LAST = 6'd15;
  localparam [5:0] BLOCK_FIT_LAST = 6'd61;
  localparam [5:0] BLOCK_FIT_FIRST = 6'd16;
  localparam [5:0] BLOCK_FIRST_MULT = 6'd18;

  // hop context
  reg [2:0]  phase;
  reg [1:0]  hop;
  reg        ref_valid;
  reg        solving;
  reg [3:0]  earlier;
  reg [15:0] eps;

  // A hop on an unmeasured index with a measured neighbour takes rho from
  // the junction, which runs first. jmode marks its factorization and pass.
  reg        junction_down;
  reg        jmode;
  reg [1:0]  jstep;
  reg [4:0]  jsum;
  reg        jreading;
  reg [3:0]  jread_sum;
  reg [6:0]  jbeat;
  reg [1:0]  jgap;
  reg [3:0]  jcountdown;
  reg [3:0]  jtag;
  reg [2:0]  jtag_sub;
  reg [11:0] jtag_sum;
  reg        op1_jsub;
  reg [3:0]  op1_jsum;
  reg [4:0]  jconjugate;
  reg [4:0]  jcount;
  reg [4:0]  jshift;
  reg [4:0]  jshift_above;
  reg [4:0]  jexp [0:8];

  // A join runs the junction a second time, towards the index above, and
  // its phase t waits in the w registers until w = conj(t) p replaces it.
  reg        joining;
  reg        join_second;
  reg        join_energy;

  wire       below_seen = (hop_index != 2'd0) && user_seen[hop_index - 2'd1];
  wire       above_seen = (hop_index != 2'd3) && user_seen[hop_index + 2'd1];
  wire       junction_start = user_valid && !reference_solve && !user_seen[hop_index] && (below_seen || above_seen);
  wire       join_start = junction_start && below_seen && above_seen;
  wire [3:0] jread_last = joining ? 4'd13 : 4'd8;
  wire [1:0] target_block = junction_down ? hop - 2'd1 : hop + 2'd1;
  wire [2:0] target_bin = junction_down ? 3'd7 : 3'd0;

  // The normalizer takes sums 0 to 5, then aligns them to the shift that
  // they set (steps 6 to 11), then takes sums 6 to 8 at that shift. The
  // extra sums of a join are read as the side above reads them.
  wire       jpass_extra = op1_jsum >= 4'd9;
  wire [3:0] jpass_sum = jpass_extra ? op1_jsum - 4'd7 : op1_jsum;
  wire [5:0] jpass = junction_pass(jpass_sum, junction_down && !jpass_extra);
  wire [1:0] jpass_lag = jpass[4:3];
  wire [2:0] jpass_low = jpass[2:0];
  wire [14:0] jroute = junction_route(jsum);
  wire [4:0] jslot_read = jroute[9:5];
  wire [4:0] jslot_write = jroute[4:0];
  wire [3:0] jexp_index = jroute[13:10];
  wire       jtarget = jroute[14];
  wire       jread = jreading && (jgap == 2'd0);
  wire       jnormal = (jsum <= 5'd5) || ((jsum >= 5'd15) && (jsum <= 5'd19));
  wire       jexact = !jnormal;
  wire       jfrom_slot = ((jsum >= 5'd6) && (jsum <= 5'd11)) || (jsum >= 5'd20);
  wire       jabove = (jsum <= 5'd1) || ((jsum >= 5'd15) && (jsum <= 5'd18));
  wire [4:0] jshift_now = (jsum >= 5'd20) ? jshift_above : jshift;
  wire [4:0] jalign = (jtarget ? jshift_now + 5'd2 : jshift_now) - jexp[jexp_index];

  // current pass, 0 for rho and 1 for the fit
  reg        fit_pass;
  reg        fill_group;

  // Gram read counters, chain (row k, half g) over the hop's eight bins and
  // then over the earlier blocks' bins
  reg       gram_pass;
  reg [2:0] gram_row;
  reg [2:0] gram_bin;
  reg       gram_second;
  reg [1:0] gram_block;
  reg       gram_rest;
  reg       gram_op;
  reg       gram_op_pass;
  reg       gram_op_rest;
  reg       gram_op_first;
  reg       gram_op_last;
  reg [2:0] gram_op_row;
  reg [2:0] gram_op_bin;

  // generator counters
  reg [2:0] chol_step;
  reg [2:0] chol_col;
  reg [2:0] chol_row;
  reg [2:0] chol_index;
  reg [2:0] fill_next;
  reg       fill_pair;
  reg [4:0] group;
  reg       group_wait;
  reg [5:0] block;
  reg [2:0] block_op;
  reg [3:0] jop;
  reg [2:0] phase_step;

  // operation in the generator
  reg       gen_valid;
  reg [3:0] gen_kind;
  reg       gen_first;
  reg       gen_scale;
  reg       gen_last;
  reg [2:0] gen_row;
  reg [2:0] gen_col;
  reg [2:0] gen_index;
  reg [1:0] gen_pass;
  reg       gen_conj;
  reg [4:0] gen_aslot;
  reg [4:0] gen_bslot;
  reg [4:0] gen_dslot;

  // operation waiting to issue
  reg       op0_valid;
  reg [3:0] op0_kind;
  reg       op0_first;
  reg       op0_scale;
  reg       op0_last;
  reg [2:0] op0_row;
  reg [2:0] op0_col;
  reg [2:0] op0_index;
  reg [1:0] op0_pass;
  reg       op0_conj;
  reg [4:0] op0_aslot;
  reg [4:0] op0_bslot;
  reg [4:0] op0_dslot;

  // operation at the lanes
  reg        op1_valid;
  reg [3:0]  op1_kind;
  reg        op1_first;
  reg        op1_scale;
  reg        op1_forward;
  reg        op1_last;
  reg [2:0]  op1_row;
  reg [2:0]  op1_col;
  reg [1:0]  op1_pass;
  reg        op1_conj;
  reg [4:0]  op1_aslot;
  reg [4:0]  op1_bslot;
  reg [4:0]  op1_dslot;

  // operations on their way back from the lanes
  reg       d1_valid;
  reg [3:0] d1_kind;
  reg       d1_last;
  reg [2:0] d1_row;
  reg [2:0] d1_col;
  reg [1:0] d1_pass;
  reg [4:0] d1_dslot;
  reg       d2_valid;
  reg [3:0] d2_kind;
  reg       d2_last;
  reg [2:0] d2_row;
  reg [2:0] d2_col;
  reg [1:0] d2_pass;
  reg [4:0] d2_dslot;
  reg       d3_valid;
  reg [3:0] d3_kind;
  reg       d3_last;
  reg [2:0] d3_row;
  reg [2:0] d3_col;
  reg [1:0] d3_pass;
  reg [4:0] d3_dslot;
  reg       d4_rho;
  reg       d5_rho;

  // Cholesky factor. Position (i, j) below the diagonal holds conj(A[i][j])
  // until the column's t and then L[i][j] replace it.
  reg [31:0] slot [0:27];
  reg [15:0] diag [0:7];
  reg [15:0] recip [0:7];

  // Per-lane antenna buffers. The state holds the reference and then z, u
  // and d in place, the sample buffer y, the residual, the reference again
  // and then cq. Each prediction waits in its own register for the operation
  // of its bin.
  reg [255:0] state [0:LANES-1];
  reg [223:0] sample [0:LANES-1];
  reg [31:0]  predicted [0:LANES-1];
  reg [31:0]  turned [0:LANES-1];

  // loader
  reg         load_busy;
  reg         load_again;
  reg         again_ready;
  reg         load_out_en;
  reg [5:0]   load_count;
  reg [6:0]   load_in_base;
  reg [6:0]   load_out_base;
  reg [3:0]   load_tag;
  reg [95:0]  first_hop;
  reg [127:0] first_cov;
  reg [63:0]  carry;

  // reciprocal pivot
  reg        rsq_wait;
  reg        recip_stage;
  reg [27:0] recip_field;
  reg [7:0]  recip_valid;
  reg [2:0]  pivot_col;

  // Clock gates. The engine's registers take edges from start until the
  // cycle after done, and reset opens the gate so that it still clears them.
  // Once the fit is back in P_IDLE its pipelines are empty and nothing but
  // start moves a register. The factor and the antenna buffers get edges
  // only on the cycles that write them.
  wire engine_clk;
  wire factor_clk;
  wire antenna_clk;
  wire engine_pending;
  wire engine_enable = start || (phase != P_IDLE) || done || engine_pending || !rst_n;

  csir_clock_gate u_engine_gate (
    .CLK  (clk),
    .ENA  (engine_enable),
    .SE   (scan_en),
    .GCLK (engine_clk)
  );

  // Rounded lane results. The shift is decoded a stage early because the
  // rounding feeds the forwarded operand, a path of half a cycle to the lanes.
  reg [1:0] round_shift;
  reg       round_eleven;
  reg       round_narrow;

  always @(posedge engine_clk) begin
    case (d2_kind)
      K_GRAM: round_shift <= 2'd3;
      K_RHS, K_JOIN: round_shift <= 2'd2;
      K_CHAIN: round_shift <= 2'd1;
      K_SUB: round_shift <= 2'd1;
      default: round_shift <= 2'd0;
    endcase
    round_eleven <= (d2_kind == K_PRED) || (d2_kind == K_TURN);
    round_narrow <= (d2_kind == K_PRED);
  end

  // Only results at shifts 12 to 16 are forwarded, so the rounding at 11
  // stays off the forwarded path.
  wire [31:0] forward [0:LANES-1];
  wire [31:0] result [0:LANES-1];

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_result
      assign forward[lane] = {round16(lane_acc_q[40*lane +: 40], round_shift), round16(lane_acc_i[40*lane +: 40], round_shift)};
      assign result[lane] = round_eleven
        ? {round11(lane_acc_q[40*lane +: 40], round_narrow), round11(lane_acc_i[40*lane +: 40], round_narrow)}
        : forward[lane];
    end
  endgenerate

  // The t of a substitution step replaces z or u in the antenna state, and
  // the step's multiplication then replaces t. A prediction chain leaves its
  // bin's prediction in the lane's prediction register, which the bin's pair
  // operation reads before the next prediction returns.
  wire capture_state = d3_valid && ((((d3_kind == K_RHS) || (d3_kind == K_SUB) || (d3_kind == K_JPRED)) && d3_last)
    || (d3_kind == K_MULT));
  wire capture_predicted = d3_valid && (d3_kind == K_PRED) && d3_last;
  wire capture_pivot = d3_valid && (d3_kind == K_CHAIN) && d3_last && (d3_row == d3_col);
  wire junction_store = (phase == P_JSUM) && (jstep == J_STORE);
  wire capture_slot = (d3_valid && (((d3_kind == K_CHAIN) && d3_last && (d3_row != d3_col)) || (d3_kind == K_SCALE)))
    || junction_store;
  wire capture_gram = d3_valid && (d3_kind == K_GRAM) && d3_last && !d3_pass[1];
  wire capture_half = d3_valid && (d3_kind == K_GRAM) && d3_last && d3_pass[1];
  wire capture_residual = d3_valid && (d3_kind == K_RES);
  wire capture_turn = d3_valid && (d3_kind == K_TURN);
  wire capture_square = d3_valid && (d3_kind == K_SQUARE);
  wire capture_phase = d3_valid && (d3_kind == K_PHASE);

  // B from the basis memory. Bin n of block b is in the user's rows
  // 16b + 2n (columns 0..3) and 16b + 2n + 1 (columns 4..7). Each Gram
  // operation reaches the lanes with the row that it reads. A chain of row k
  // in 0..3 against columns 4..7 first reads the row of B[n][k] and keeps
  // that entry. A chain runs over the hop's block for G and then, cleared
  // again, over the earlier blocks for GS.
  wire       gram_cross = gram_pass && !gram_row[2];
  wire       gram_issue = (phase == P_GRAM);
  wire       gram_half = gram_cross ? gram_second : gram_pass;
  wire [2:0] gram_next = next_block(earlier, gram_block, !gram_rest);
  wire [2:0] gram_head = next_block(earlier, 2'd0, 1'b1);
  wire       gram_step = !gram_cross || gram_second;
  wire       gram_chain_end = (gram_bin == 3'd7) && !gram_next[2];

  reg [2:0]  gram_keep;
  reg [1:0]  gram_keep_entry [0:2];
  reg [31:0] gram_entry;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      gram_op <= 1'b0;
      gram_keep <= 3'd0;
    end else begin
      gram_op <= gram_issue && gram_step;
      gram_keep <= {gram_keep[1:0], gram_issue && gram_cross && !gram_second};
    end
  end

  always @(posedge engine_clk) begin
    if (gram_issue && gram_step) begin
      gram_op_pass <= gram_pass;
      gram_op_rest <= gram_rest;
      gram_op_first <= (gram_bin == 3'd0) && (!gram_rest || ((gram_block == gram_head[1:0]) && !solving));
      gram_op_last <= (gram_bin == 3'd7) && ((!gram_rest && !solving) || !gram_next[2]);
      gram_op_row <= gram_row;
      gram_op_bin <= gram_bin;
    end
  end

  always @(posedge engine_clk) begin
    gram_keep_entry[0] <= gram_row[1:0];
    gram_keep_entry[1] <= gram_keep_entry[0];
    gram_keep_entry[2] <= gram_keep_entry[1];
    if (gram_keep[2]) begin
      gram_entry <= bas_rdata[32*gram_keep_entry[2] +: 32];
    end
  end

  // Basis entries for the chains of the groups, read ahead in program order:
  // per group B[n][k] for n 0..7 and k 0..7 inside it for the prediction,
  // then, in the second pass, B[n][k] for k 0..7 and n inside it for the
  // right-hand sides. A prefetch of four entries reads ahead of them.
  reg        rhs_reading;
  reg        rhs_predict;
  reg        rhs_fit;
  reg [2:0]  rhs_outer;
  reg [2:0]  rhs_inner;
  reg [4:0]  rhs_group;
  reg [2:0]  rhs_tag;
  reg [1:0]  rhs_tag_entry [0:2];
  reg [31:0] rhs_entries [0:3];
  reg [1:0]  rhs_write;
  reg [2:0]  rhs_stored;

  wire [2:0] rhs_flight = {2'd0, rhs_tag[0]} + {2'd0, rhs_tag[1]} + {2'd0, rhs_tag[2]};
  wire       rhs_arrive = rhs_tag[2];
  wire       rhs_pop = op1_valid && ((op1_kind == K_RHS) || (op1_kind == K_PRED));
  wire       rhs_issue = rhs_reading && (((rhs_stored + rhs_flight) - {2'd0, rhs_pop}) < 3'd4);
  wire [2:0] rhs_stored_next = (rhs_stored + {2'd0, rhs_arrive}) - {2'd0, rhs_pop};
  wire       rhs_start = gram_issue && gram_pass && (gram_row == 3'd7) && gram_chain_end && !solving;

  // The junction's pass reads B at the neighbour's nearest bin, eight
  // entries a group.
  wire       rhs_start_junction;
  wire [2:0] rhs_bin = rhs_predict ? rhs_outer : rhs_inner;
  wire [2:0] rhs_col = rhs_predict ? rhs_inner : rhs_outer;
  wire       rhs_section_end = (rhs_inner == 3'd7) && (rhs_outer == 3'd7);

  always @(posedge engine_clk) begin
    if (!rst_n || (start && (phase == P_IDLE))) begin
      rhs_reading <= 1'b0;
      rhs_tag <= 3'd0;
      rhs_write <= 2'd0;
      rhs_stored <= 3'd0;
    end else begin
      rhs_tag <= {rhs_tag[1:0], rhs_issue};
      if (rhs_start || rhs_start_junction) begin
        rhs_reading <= 1'b1;
      end else if (rhs_issue && (jmode ? (rhs_inner == 3'd7) : (rhs_section_end && rhs_fit && !rhs_predict))
                   && (rhs_group == GROUP_LAST)) begin
        rhs_reading <= 1'b0;
      end
      if (rhs_arrive) begin
        rhs_write <= rhs_write + 2'd1;
      end
      rhs_stored <= rhs_stored_next;
    end
  end

  always @(posedge engine_clk) begin
    if (rhs_start || rhs_start_junction) begin
      rhs_outer <= 3'd0;
      rhs_inner <= 3'd0;
      rhs_group <= 5'd0;
      rhs_fit <= fit_pass;
      rhs_predict <= ref_valid;
    end else if (rhs_issue && jmode) begin
      rhs_inner <= rhs_inner + 3'd1;
      if (rhs_inner == 3'd7) begin
        rhs_group <= rhs_group + 5'd1;
      end
    end else if (rhs_issue) begin
      rhs_inner <= rhs_inner + 3'd1;
      if (rhs_inner == 3'd7) begin
        rhs_outer <= rhs_outer + 3'd1;
        if (rhs_outer == 3'd7) begin
          if (rhs_predict && rhs_fit) begin
            rhs_predict <= 1'b0;
          end else begin
            rhs_predict <= ref_valid;
            if (rhs_group == GROUP_LAST) begin
              rhs_group <= 5'd0;
              rhs_fit <= 1'b1;
            end else begin
              rhs_group <= rhs_group + 5'd1;
            end
          end
        end
      end
    end
  end

  always @(posedge engine_clk) begin
    rhs_tag_entry[0] <= rhs_col[1:0];
    rhs_tag_entry[1] <= rhs_tag_entry[0];
    rhs_tag_entry[2] <= rhs_tag_entry[1];
    if (rhs_arrive) begin
      rhs_entries[rhs_write] <= bas_rdata[32*rhs_tag_entry[2] +: 32];
    end
  end

  assign bas_ce = gram_issue || rhs_issue;
  assign bas_addr = gram_issue ? {2'b00, gram_block, gram_bin, gram_half}
    : rhs_issue ? {2'b00, jmode ? target_block : hop, jmode ? target_bin : rhs_bin, rhs_col[2]} : 8'd0;

  // Scoreboard. A value is waited for while its latest producer is at the
  // lanes or one stage back. Two stages back it returns in the cycle the
  // waiting operation would issue, which then takes it from the rounding.
  wire       state_op1 = op1_valid && ((((op1_kind == K_RHS) || (op1_kind == K_SUB) || (op1_kind == K_PRED) || (op1_kind == K_JPRED)) && op1_last)
    || (op1_kind == K_MULT));
  wire       state_d1 = d1_valid && ((((d1_kind == K_RHS) || (d1_kind == K_SUB) || (d1_kind == K_PRED) || (d1_kind == K_JPRED)) && d1_last)
    || (d1_kind == K_MULT));
  wire       state_d2 = d2_valid && ((((d2_kind == K_RHS) || (d2_kind == K_SUB) || (d2_kind == K_PRED) || (d2_kind == K_JPRED)) && d2_last)
    || (d2_kind == K_MULT));
  wire [7:0] state_wait = (state_op1 ? (8'd1 << op1_col) : 8'd0) | (state_d1 ? (8'd1 << d1_col) : 8'd0);
  wire [7:0] state_soon = (state_d2 ? (8'd1 << d2_col) : 8'd0) & ~state_wait;
  wire [7:0] state_ready = ~state_wait;

  // The factor's positions are read from their registers, so a position is
  // waited for while its producer is anywhere before the capture.
  wire slot_op1 = op1_valid && (((op1_kind == K_CHAIN) && op1_last && (op1_row != op1_col)) || (op1_kind == K_SCALE));
  wire slot_d1 = d1_valid && (((d1_kind == K_CHAIN) && d1_last && (d1_row != d1_col)) || (d1_kind == K_SCALE));
  wire slot_d2 = d2_valid && (((d2_kind == K_CHAIN) && d2_last && (d2_row != d2_col)) || (d2_kind == K_SCALE));

  wire a_slot_busy = (slot_op1 && (op1_dslot == op0_aslot)) || (slot_d1 && (d1_dslot == op0_aslot))
    || (slot_d2 && (d2_dslot == op0_aslot));
  wire b_slot_busy = (slot_op1 && (op1_dslot == op0_bslot)) || (slot_d1 && (d1_dslot == op0_bslot))
    || (slot_d2 && (d2_dslot == op0_bslot));

  reg op0_ready;
  reg op0_forward;

  always @(*) begin
    op0_forward = 1'b0;
    case (op0_kind)
      K_MULT, K_SUB: begin
        op0_forward = state_soon[op0_index];
        op0_ready = state_ready[op0_index];
      end
      K_RHO, K_RES, K_JRHO: begin
        op0_ready = state_ready[op0_index] && !state_soon[op0_index];
      end
      K_CHAIN: begin
        if (jmode) begin
          op0_ready = !(a_slot_busy || (!op0_scale && b_slot_busy));
        end else begin
          op0_ready = op0_scale || !(a_slot_busy || b_slot_busy);
        end
      end
      K_SCALE: begin
        op0_ready = !a_slot_busy && recip_valid[op0_col];
      end
      K_RHS, K_PRED: begin
        op0_ready = (rhs_stored_next != 3'd0);
      end
      K_TURN: begin
        op0_ready = again_ready || !ref_valid;
      end
      default: begin
        op0_ready = 1'b1;
      end
    endcase
  end

  wire op0_take = op0_valid && op0_ready;
  wire op0_load = !op0_valid || op0_take;
  wire pipe_empty = !op0_valid && !op1_valid && !d1_valid && !d2_valid && !d3_valid && !d4_rho && !d5_rho;

  assign rhs_start_junction = (phase == P_JSUM) && (jstep == J_STORE) && ((jsum == 5'd14) || (jsum == 5'd28));

  wire [2:0] gram_row_last = gram_pass ? 3'd7 : 3'd3;
  wire [2:0] chain_last = chol_col;
  wire [2:0] chol_row_last = jmode ? 3'd3 : 3'd7;
  wire [2:0] back_term = chol_col + chol_index;
  wire [2:0] chol_term = chol_index - 3'd1;

  wire [5:0] block_word = block_of(block);
  wire [2:0] block_kind = block_word[5:3];
  wire [2:0] block_index = block_word[2:0];

  // The first group of a hop's first pass has its first chains made during
  // the factorization, so its program steps over them: for a user with a
  // reference the predictions and each one's pair operation but the last,
  // which the program starts from, and the right-hand sides for one without.
  wire fill_pair_due = ref_valid && (fill_next != 3'd0);

  // A reference solve has its right-hand sides from memory and the
  // junction's factorization comes before any group, so neither fills.
  wire fill_on = !solving && !jmode;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0] block_after_word = block_of(block + 6'd1);
  /* verilator lint_on UNUSEDSIGNAL */
  wire [2:0] fill_kind = ref_valid ? B_PRED : B_RHS;
  wire       block_after_skip = (fill_group || solving) && (block_after_word[5:3] == fill_kind);
  wire [5:0] block_next = block_after_skip ? block + 6'd2 : block + 6'd1;
  wire [5:0] block_last = fit_pass ? BLOCK_FIT_LAST : BLOCK_RHO_LAST;
  wire [5:0] block_first = ref_valid ? 6'd0 : solving ? BLOCK_FIRST_MULT : BLOCK_FIT_FIRST;
  reg        block_end;

  // operation generator
  always @(*) begin
    gen_valid = 1'b0;
    gen_kind = K_GRAM;
    gen_first = 1'b0;
    gen_scale = 1'b0;
    gen_last = 1'b0;
    gen_row = 3'd0;
    gen_col = 3'd0;
    gen_index = 3'd0;
    gen_pass = {gram_op_rest && !solving, gram_op_pass};
    gen_conj = 1'b0;
    gen_aslot = 5'd0;
    gen_bslot = 5'd0;
    gen_dslot = 5'd0;
    block_end = 1'b0;
    case (phase)
      P_GRAM, P_GRAM_DRAIN: begin
        gen_valid = gram_op;
        gen_kind = K_GRAM;
        gen_col = gram_op_row;
        gen_index = gram_op_bin;
        gen_first = gram_op_first;
        gen_last = gram_op_last;
      end
      P_CHOL: begin
        case (chol_step)
          C_PIVOT: begin
            gen_valid = 1'b1;
            gen_kind = K_CHAIN;
            gen_row = chol_col;
            gen_col = chol_col;
            gen_index = chol_index;
            gen_first = (chol_index == 3'd0);
            gen_scale = gen_first;
            gen_last = (chol_index == chain_last);
            gen_conj = 1'b1;
            gen_aslot = (jmode && gen_first) ? slot_of(3'd5, chol_col) : slot_of(chol_col, chol_term);
            gen_bslot = slot_of(chol_col, chol_term);
          end
          C_COLUMN: begin
            gen_valid = 1'b1;
            gen_kind = K_CHAIN;
            gen_row = chol_row;
            gen_col = chol_col;
            gen_index = chol_index;
            gen_first = (chol_index == 3'd0);
            gen_scale = gen_first;
            gen_last = (chol_index == chain_last);
            gen_conj = !(jmode && (chol_row == 3'd3));
            gen_aslot = gen_first ? slot_of(chol_row, chol_col) : slot_of(chol_row, chol_term);
            gen_bslot = slot_of(chol_col, chol_term);
            gen_dslot = slot_of(chol_row, chol_col);
          end
          // back substitution of the junction: d[j] from u[j] in row 3 and
          // the later d in row 4
          C_BACK: begin
            gen_valid = 1'b1;
            gen_kind = K_CHAIN;
            gen_row = 3'd4;
            gen_col = chol_col;
            gen_index = chol_index;
            gen_first = (chol_index == 3'd0);
            gen_scale = gen_first;
            gen_last = (chol_index == 3'd2 - chol_col);
            gen_conj = !gen_first;
            gen_aslot = gen_first ? slot_of(3'd3, chol_col) : slot_of(3'd4, back_term);
            gen_bslot = slot_of(back_term, chol_col);
            gen_dslot = slot_of(3'd4, chol_col);
          end
          // d[2] is u[2] scaled, so it needs no chain.
          C_BACK_SCALE: begin
            gen_valid = 1'b1;
            gen_kind = K_SCALE;
            gen_row = 3'd4;
            gen_col = chol_col;
            gen_aslot = (chol_col == 3'd2) ? slot_of(3'd3, 3'd2) : slot_of(3'd4, chol_col);
            gen_dslot = slot_of(3'd4, chol_col);
          end
          C_FILL: begin
            gen_valid = 1'b1;
            if (fill_pair) begin
              gen_kind = fit_pass ? K_RES : K_RHO;
              gen_col = fill_next - 3'd1;
              gen_index = fill_next - 3'd1;
              gen_last = 1'b1;
            end else begin
              gen_kind = ref_valid ? K_PRED : K_RHS;
              gen_col = fill_next;
              gen_index = chol_index;
              gen_first = (chol_index == 3'd0);
              gen_last = (chol_index == 3'd7);
            end
          end
          C_SCALE: begin
            gen_valid = 1'b1;
            gen_kind = K_SCALE;
            gen_row = chol_row;
            gen_col = chol_col;
            gen_aslot = slot_of(chol_row, chol_col);
            gen_dslot = slot_of(chol_row, chol_col);
          end
          default: begin
            gen_valid = 1'b0;
          end
        endcase
      end
      P_PHASE: begin
        gen_valid = (phase_step == F_SQUARE) || (phase_step == F_PRODUCT) || (phase_step == F_JOIN);
        gen_kind = (phase_step == F_SQUARE) ? K_SQUARE : (phase_step == F_JOIN) ? K_JOIN : K_PHASE;
      end
      P_GROUP: begin
        gen_valid = !group_wait;
        gen_col = block_index;
        if (jmode) begin
          gen_col = 3'd0;
          if (!jop[3]) begin
            gen_kind = K_PRED;
            gen_index = jop[2:0];
            gen_first = (jop == 4'd0);
            gen_last = (jop == 4'd7);
          end else if (jop != 4'd11) begin
            gen_kind = K_JPRED;
            gen_row = {1'b0, jop[1:0]};
            gen_index = junction_down ? {1'b0, jop[1:0]} : 3'd7 - {1'b0, jop[1:0]};
            gen_first = (jop == 4'd8);
            gen_last = (jop == 4'd10);
            gen_bslot = slot_of(3'd4, {1'b0, jop[1:0]});
          end else begin
            gen_kind = K_JRHO;
            gen_last = 1'b1;
          end
        end else begin
        case (block_kind)
          B_RHS: begin
            gen_kind = K_RHS;
            gen_index = block_op;
            gen_first = (block_op == 3'd0);
            gen_last = (block_op == 3'd7);
            block_end = gen_last;
          end
          B_PRED: begin
            gen_kind = K_PRED;
            gen_index = block_op;
            gen_first = (block_op == 3'd0);
            gen_last = (block_op == 3'd7);
            block_end = gen_last;
          end
          B_FMULT: begin
            gen_kind = K_MULT;
            gen_index = block_index;
            gen_last = 1'b1;
            block_end = 1'b1;
          end
          B_FSUB: begin
            gen_kind = K_SUB;
            gen_first = (block_op == 3'd0);
            gen_last = (block_op == block_index);
            gen_scale = (block_op == block_index - 3'd1);
            gen_index = gen_scale ? block_index : gen_last ? block_index - 3'd1 : block_op;
            gen_bslot = slot_of(block_index, gen_index);
            block_end = gen_last;
          end
          B_BMULT: begin
            gen_kind = K_MULT;
            gen_index = block_index;
            gen_last = 1'b1;
            block_end = 1'b1;
          end
          B_BSUB: begin
            gen_kind = K_SUB;
            gen_first = (block_op == 3'd0);
            gen_last = (block_op == 3'd7 - block_index);
            gen_scale = (block_op == 3'd6 - block_index);
            gen_index = gen_scale ? block_index : gen_last ? block_index + 3'd1 : 3'd7 - block_op;
            gen_conj = 1'b1;
            gen_bslot = slot_of(gen_index, block_index);
            block_end = gen_last;
          end
          B_PAIR: begin
            gen_kind = fit_pass ? K_RES : K_RHO;
            gen_index = block_index;
            gen_last = 1'b1;
            block_end = 1'b1;
          end
          default: begin
            gen_kind = K_TURN;
            gen_index = block_index;
            gen_last = 1'b1;
            block_end = 1'b1;
          end
        endcase
        end
      end
      default: begin
        gen_valid = 1'b0;
      end
    endcase
  end

  // The last operation of a group is generated once, and the generator then
  // waits for it to issue, because the next loader may not start before.
  reg last_generated;

  wire gen_allowed = gen_valid && !((phase == P_GROUP) && last_generated);
  wire gen_take = op0_load && gen_allowed;
  wire group_end = op0_take && (((op0_kind == K_RHO) && (op0_index == 3'd7)) || ((op0_kind == K_TURN) && (op0_index == 3'd0))
    || (op0_kind == K_JRHO));

  // rho as it is shifted down to 16 bits
  reg [33:0] rho_work_i;
  reg [33:0] rho_work_q;
  reg        rho_shifted;
  wire [15:0] rho16_i = rho_work_i[15:0];
  wire [15:0] rho16_q = rho_work_q[15:0];

  // s_r = max(0, msb(max(|rho.I|, |rho.Q|)) - 14) is found by shifting rho
  // down while a part of rho reaches 2^(15 + s) in magnitude, four places at
  // a time while one reaches 2^(18 + s), since asr of asr adds the shifts.
  // A negative part that shifts to exactly -2^15 or -2^18 reaches it only if
  // no set bit has been shifted out, so each part keeps a sticky bit.
  reg rho_sticky_i;
  reg rho_sticky_q;

  function reaches;
    input [33:0] value;
    input        sticky;
    input        far;
    reg          high;
    reg          low;
    begin
      if (far) begin
        high = value[32:18] != 15'd0;
        low = (value[32:18] != 15'h7FFF) || ((value[17:0] == 18'd0) && !sticky);
      end else begin
        high = value[32:15] != 18'd0;
        low = (value[32:15] != 18'h3FFFF) || ((value[14:0] == 15'd0) && !sticky);
      end
      reaches = value[33] ? low : high;
    end
  endfunction

  wire rho_far = reaches(rho_work_i, rho_sticky_i, 1'b1) || reaches(rho_work_q, rho_sticky_q, 1'b1);
  wire rho_wide = reaches(rho_work_i, rho_sticky_i, 1'b0) || reaches(rho_work_q, rho_sticky_q, 1'b0);

  // The same shifter normalizes a junction sum, counting its exponent, and
  // shifts a sum or a stored value down by a known count.
  wire norm_load = ((phase == P_PHASE) && (phase_step == F_NORM)) || ((phase == P_JSUM) && (jstep == J_LOAD));
  wire norm_shift = ((phase == P_PHASE) && (phase_step == F_SHIFT)) || ((phase == P_JSUM) && (jstep == J_SHIFT));
  wire norm_exact = (phase == P_JSUM) && jexact;
  wire norm_far = norm_exact ? (jcount >= 5'd4) : rho_far;
  wire norm_wide = norm_exact ? (jcount != 5'd0) : rho_wide;

  // the junction's phase is known and the fit's Gram phase follows
  wire junction_finish;

  // status that the phase counters read
  reg        rho_settled;
  reg        root_wait;
  reg        p_ready;

  assign junction_finish = (phase == P_PHASE) && (phase_step == F_FINISH) && p_ready && jmode;
  wire join_turn = junction_finish && joining && !join_second;
  reg        turn_write;

  // phase and counters
  always @(posedge engine_clk) begin
    if (!rst_n) begin
      phase <= P_IDLE;
      done <= 1'b0;
      group_wait <= 1'b0;
      jmode <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        P_IDLE: begin
          if (start) begin
            phase <= junction_start ? P_JSUM : P_GRAM;
            gram_pass <= 1'b0;
            gram_row <= 3'd0;
            gram_bin <= 3'd0;
            gram_second <= 1'b0;
            gram_block <= hop_index;
            gram_rest <= 1'b0;
            fit_pass <= reference_solve || !(user_valid && (user_seen[hop_index] || junction_start));
            fill_group <= 1'b1;
            fill_pair <= 1'b0;
            jmode <= junction_start;
            joining <= join_start;
            join_second <= 1'b0;
            jstep <= J_WAIT;
            jsum <= 5'd0;
            jshift <= 5'd0;
            jshift_above <= 5'd0;
          end
        end
        P_JSUM: begin
          case (jstep)
            J_WAIT: begin
              if (jcountdown == 4'd1) begin
                jstep <= J_LOAD;
              end
            end
            J_LOAD: begin
              jstep <= J_SHIFT;
              jcount <= !jexact ? 5'd0 : jfrom_slot ? jalign : jshift;
            end
            J_SHIFT: begin
              if (norm_far) begin
                jcount <= jexact ? jcount - 5'd4 : jcount + 5'd4;
              end else if (norm_wide) begin
                jcount <= jexact ? jcount - 5'd1 : jcount + 5'd1;
              end else begin
                jstep <= J_STORE;
              end
            end
            default: begin
              if (jnormal) begin
                jexp[jexp_index] <= jcount;
                if ((jsum <= 5'd5) && (jcount > jshift)) begin
                  jshift <= jcount;
                end
                if (jabove && (jcount > jshift_above)) begin
                  jshift_above <= jcount;
                end
              end
              jsum <= jsum + 5'd1;
              if (((jsum >= 5'd5) && (jsum < 5'd11)) || ((jsum >= 5'd20) && (jsum < 5'd28))) begin
                jstep <= J_LOAD;
              end else if (!(((jsum == 5'd14) && !joining) || (jsum == 5'd19) || (jsum == 5'd28))) begin
                jstep <= J_WAIT;
              end else begin
                phase <= P_CHOL;
                chol_step <= C_PIVOT;
                chol_col <= 3'd0;
                chol_index <= 3'd0;
              end
            end
          endcase
        end
        P_GRAM: begin
          if (!gram_step) begin
            gram_second <= 1'b1;
          end else begin
            gram_second <= 1'b0;
            gram_bin <= gram_bin + 3'd1;
            if (gram_bin == 3'd7) begin
              if (gram_next[2]) begin
                gram_block <= gram_next[1:0];
                gram_rest <= 1'b1;
              end else begin
                gram_block <= hop;
                gram_rest <= 1'b0;
                if (gram_row == gram_row_last) begin
                  gram_row <= 3'd0;
                  gram_pass <= 1'b1;
                  if (gram_pass) begin
                    phase <= P_GRAM_DRAIN;
                  end
                end else begin
                  gram_row <= gram_row + 3'd1;
                end
              end
            end
          end
        end
        P_GRAM_DRAIN: begin
          if (pipe_empty && !gram_op) begin
            phase <= P_CHOL;
            chol_step <= C_PIVOT;
            chol_col <= 3'd0;
            chol_index <= 3'd0;
          end
        end
        P_CHOL: begin
          case (chol_step)
            C_PIVOT: begin
              if (gen_take) begin
                if (gen_last) begin
                  chol_index <= 3'd0;
                  chol_row <= chol_col + 3'd1;
                  chol_step <= (chol_col != 3'd7) ? C_COLUMN : fill_on ? C_FILL : C_FINISH;
                  if (chol_col == 3'd0) begin
                    fill_next <= 3'd0;
                  end
                end else begin
                  chol_index <= chol_index + 3'd1;
                end
              end
            end
            C_COLUMN: begin
              if (gen_take) begin
                if (gen_last) begin
                  chol_index <= 3'd0;
                  if (chol_row == chol_row_last) begin
                    chol_step <= ((chol_col == 3'd3) || !fill_on) ? C_SCALE : C_FILL;
                    chol_row <= chol_col + 3'd1;
                  end else begin
                    chol_row <= chol_row + 3'd1;
                  end
                end else begin
                  chol_index <= chol_index + 3'd1;
                end
              end
            end
            C_FILL: begin
              if (gen_take) begin
                if (!fill_pair) begin
                  chol_index <= chol_index + 3'd1;
                end
                fill_pair <= !fill_pair && (chol_index == 3'd7) && fill_pair_due;
                if (fill_pair || ((chol_index == 3'd7) && !fill_pair_due)) begin
                  fill_next <= fill_next + 3'd1;
                  if (chol_col != 3'd7) begin
                    chol_step <= C_SCALE;
                  end else if (fill_next == 3'd7) begin
                    chol_step <= C_FINISH;
                  end
                end
              end
            end
            C_SCALE: begin
              if (gen_take) begin
                if (chol_row == chol_row_last) begin
                  chol_step <= (jmode && (chol_col == 3'd2)) ? C_BACK_SCALE : C_PIVOT;
                  chol_col <= (jmode && (chol_col == 3'd2)) ? chol_col : chol_col + 3'd1;
                  chol_index <= 3'd0;
                end else begin
                  chol_row <= chol_row + 3'd1;
                end
              end
            end
            C_BACK: begin
              if (gen_take) begin
                if (gen_last) begin
                  chol_step <= C_BACK_SCALE;
                end else begin
                  chol_index <= chol_index + 3'd1;
                end
              end
            end
            C_BACK_SCALE: begin
              if (gen_take) begin
                chol_index <= 3'd0;
                chol_col <= chol_col - 3'd1;
                chol_step <= (chol_col == 3'd0) ? C_FINISH : C_BACK;
              end
            end
            default: begin
              if (jmode) begin
                begin
                  phase <= P_GROUP;
                  group <= 5'd0;
                  group_wait <= 1'b1;
                  jop <= 4'd0;
                end
              end else if (recip_valid[7] && pipe_empty) begin
                phase <= P_GROUP;
                group <= 5'd0;
                group_wait <= 1'b1;
                block <= ref_valid ? BLOCK_RHO_LAST : BLOCK_FIRST_MULT;
                block_op <= 3'd0;
              end
            end
          endcase
        end
        P_GROUP: begin
          if (group_wait) begin
            if (!load_busy) begin
              group_wait <= 1'b0;
            end
          end else if (group_end) begin
            block <= block_first;
            block_op <= 3'd0;
            jop <= 4'd0;
            fill_group <= 1'b0;
            if (group == GROUP_LAST) begin
              group <= 5'd0;
              if (fit_pass) begin
                phase <= P_FLUSH;
              end else begin
                phase <= P_PHASE;
                phase_step <= F_SETTLE;
                fit_pass <= 1'b1;
              end
            end else begin
              group <= group + 5'd1;
              group_wait <= 1'b1;
            end
          end else if (gen_take && jmode) begin
            jop <= jop + 4'd1;
          end else if (gen_take && (block != block_last)) begin
            if (block_end) begin
              block <= block_next;
              block_op <= 3'd0;
            end else begin
              block_op <= block_op + 3'd1;
            end
          end
        end
        P_PHASE: begin
          case (phase_step)
            F_SETTLE: begin
              if (pipe_empty && rho_settled) begin
                phase_step <= F_NORM;
              end
            end
            F_SHIFT: begin
              if (!rho_far && !rho_wide) begin
                phase_step <= F_SQUARE;
              end
            end
            F_SQUARE: begin
              if (gen_take) begin
                phase_step <= F_ROOT;
              end
            end
            F_ROOT: begin
              if (rsq_out_valid && root_wait) begin
                phase_step <= F_PRODUCT;
              end
            end
            F_PRODUCT: begin
              if (gen_take) begin
                phase_step <= F_FINISH;
              end
            end
            F_FINISH: begin
              if (join_turn) begin
                phase <= P_JSUM;
                jstep <= J_LOAD;
                jsum <= 5'd20;
                join_second <= 1'b1;
                fit_pass <= 1'b0;
              end else if (p_ready && join_second) begin
                phase_step <= F_JOIN;
              end else if (p_ready && jmode) begin
                phase <= P_GRAM;
                jmode <= 1'b0;
                gram_pass <= 1'b0;
                gram_row <= 3'd0;
                gram_bin <= 3'd0;
                gram_second <= 1'b0;
                gram_block <= hop;
                gram_rest <= 1'b0;
                fill_group <= 1'b1;
                fill_pair <= 1'b0;
              end else if (p_ready) begin
                phase <= P_GROUP;
                group_wait <= 1'b1;
              end
            end
            // w issues behind t, and the fit's Gram operations behind w
            F_JOIN: begin
              if (gen_take) begin
                phase <= P_GRAM;
                phase_step <= F_FINISH;
                jmode <= 1'b0;
                join_second <= 1'b0;
                gram_pass <= 1'b0;
                gram_row <= 3'd0;
                gram_bin <= 3'd0;
                gram_second <= 1'b0;
                gram_block <= hop;
                gram_rest <= 1'b0;
                fill_group <= 1'b1;
                fill_pair <= 1'b0;
              end
            end
            default: begin
              phase_step <= phase_step + 3'd1;
            end
          endcase
        end
        P_FLUSH: begin
          if (!load_busy && pipe_empty && !turn_write) begin
            phase <= P_IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= P_IDLE;
        end
      endcase
    end
  end

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      last_generated <= 1'b0;
    end else if (group_end || start) begin
      last_generated <= 1'b0;
    end else if (gen_take && (phase == P_GROUP) && (jmode ? (jop == 4'd11) : (block == block_last))) begin
      last_generated <= 1'b1;
    end
  end

  // hop context
  always @(posedge engine_clk) begin
    if (start && (phase == P_IDLE)) begin
      hop <= hop_index;
      junction_down <= below_seen;
      ref_valid <= user_valid && !reference_solve;
      solving <= reference_solve;
      earlier <= user_valid ? (user_seen & ~(4'd1 << hop_index)) : 4'd0;
      eps <= reference_solve ? REFERENCE_LOAD : cfg_eps;
    end else if (join_turn) begin
      junction_down <= 1'b0;
    end
  end

  // issue stage
  always @(posedge engine_clk) begin
    if (!rst_n) begin
      op0_valid <= 1'b0;
    end else if (op0_load) begin
      op0_valid <= gen_allowed;
    end
  end

  always @(posedge engine_clk) begin
    if (gen_take) begin
      op0_kind <= gen_kind;
      op0_first <= gen_first;
      op0_scale <= gen_scale;
      op0_last <= gen_last;
      op0_row <= gen_row;
      op0_col <= gen_col;
      op0_index <= gen_index;
      op0_pass <= gen_pass;
      op0_conj <= gen_conj;
      op0_aslot <= gen_aslot;
      op0_bslot <= gen_bslot;
      op0_dslot <= gen_dslot;
    end
  end

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      op1_valid <= 1'b0;
    end else begin
      op1_valid <= op0_take || jtag[2];
    end
  end

  // Junction sum reads. A product reaches the lanes in the cycle its beat
  // is in the read data, four cycles after the read was decided.
  always @(posedge engine_clk) begin
    if (!rst_n) begin
      jtag <= 4'd0;
    end else begin
      jtag <= {jtag[2:0], jread};
    end
  end

  always @(posedge engine_clk) begin
    jtag_sub <= {jtag_sub[1:0], jbeat[0]};
    jtag_sum <= {jtag_sum[7:0], jread_sum};
    op1_jsub <= jtag_sub[2];
    op1_jsum <= jtag_sum[11:8];
  end

  // The sums are read back to back, with one idle cycle between them, so
  // that the normalizer takes one sum from the accumulator eleven cycles
  // after its last read, in the cycle in which the next one's first
  // product arrives.
  always @(posedge engine_clk) begin
    if (!rst_n || (start && (phase == P_IDLE))) begin
      jreading <= rst_n && junction_start;
      jread_sum <= 4'd0;
      jbeat <= 7'd0;
      jgap <= 2'd0;
      jcountdown <= 4'd0;
      jconjugate <= 5'd0;
    end else begin
      if (jgap != 2'd0) begin
        jgap <= jgap - 2'd1;
      end
      if (jread) begin
        jbeat <= jbeat + 7'd1;
        if (jbeat == 7'd127) begin
          jgap <= 2'd1;
          jread_sum <= jread_sum + 4'd1;
          if (jread_sum == jread_last) begin
            jreading <= 1'b0;
          end
        end
      end
      if (jread && (jbeat == 7'd127)) begin
        jcountdown <= 4'd10;
      end else if (jcountdown != 4'd0) begin
        jcountdown <= jcountdown - 4'd1;
      end
      jconjugate <= {jconjugate[3:0], op1_valid && (op1_kind == K_JSUM) && jpass[5]};
    end
  end

  always @(posedge engine_clk) begin
    if (op0_take) begin
      op1_kind <= op0_kind;
      op1_first <= op0_first;
      op1_scale <= op0_scale;
      op1_forward <= op0_forward;
      op1_last <= op0_last;
      op1_row <= op0_row;
      op1_col <= op0_col;
      op1_pass <= op0_pass;
      op1_conj <= op0_conj;
      op1_aslot <= op0_aslot;
      op1_bslot <= op0_bslot;
      op1_dslot <= op0_dslot;
    end else if (jtag[2]) begin
      op1_kind <= K_JSUM;
      op1_last <= 1'b1;
    end
  end

  // return pipeline
  always @(posedge engine_clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      d4_rho <= 1'b0;
      d5_rho <= 1'b0;
    end else begin
      d1_valid <= op1_valid;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      d4_rho <= d3_valid && ((d3_kind == K_RHO) || (d3_kind == K_JRHO) || (d3_kind == K_JSUM));
      d5_rho <= d4_rho;
    end
  end

  always @(posedge engine_clk) begin
    d1_kind <= op1_kind;
    d1_last <= op1_last;
    d1_row <= op1_row;
    d1_col <= op1_col;
    d1_pass <= op1_pass;
    d1_dslot <= op1_dslot;
    d2_kind <= d1_kind;
    d2_last <= d1_last;
    d2_row <= d1_row;
    d2_col <= d1_col;
    d2_pass <= d1_pass;
    d2_dslot <= d1_dslot;
    d3_kind <= d2_kind;
    d3_last <= d2_last;
    d3_row <= d2_row;
    d3_col <= d2_col;
    d3_pass <= d2_pass;
    d3_dslot <= d2_dslot;
  end

  // lane commands
  reg [31:0] entry_b;
  reg [31:0] slot_a;
  reg [31:0] slot_b;
  reg [31:0] slot_b_neg;

  // phase from rho
  reg [15:0] root_m;
  reg [15:0] p_neg_i;

  // A chain starts from A << 14. On the pivot eps joins A[j][j], and below
  // it A[i][j] is the conjugate of the stored position, which the lane forms
  // with conj_b.
  wire [16:0] pivot_sum = {1'b0, diag[op1_col]} + {1'b0, eps};
  wire [15:0] pivot_value = (pivot_sum[16] || pivot_sum[15]) ? 16'h7FFF : pivot_sum[15:0];
  wire [31:0] chain_start = ((op1_row == op1_col) && !jmode) ? {16'd0, pivot_value} : slot_a;

  // Operands from the antenna buffers and the reciprocals are read a cycle
  // ahead with the indexes of the operation waiting to issue, so that no
  // index decodes into the lanes but the factor's, as before the mended
  // arithmetic. A state field captured in that cycle is taken from the
  // rounding.
  reg  [31:0] pick_a [0:LANES-1];
  reg  [15:0] pick_recip;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_pick
      reg  [31:0] state_entry;
      reg  [27:0] sample_now;
      wire [31:0] state_now = (capture_state && (d3_col == op0_index)) ? result[lane] : state_entry;
      integer     entry;

      always @(*) begin
        state_entry = 32'd0;
        sample_now = 28'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
          if (op0_index == entry[2:0]) begin
            state_entry = state[lane][32*entry +: 32];
            sample_now = sample[lane][28*entry +: 28];
          end
        end
      end

      always @(posedge engine_clk) begin
        if (op0_valid) begin
          // A user without a reference turns zero.
          case (op0_kind)
            K_RHS, K_RHO, K_RES, K_JPRED: pick_a[lane] <= widen14(sample_now);
            K_TURN: pick_a[lane] <= ref_valid ? widen14(sample_now) : 32'd0;
            default: pick_a[lane] <= state_now;
          endcase
        end
      end
    end
  endgenerate

  reg [15:0] recip_read;

  always @(*) begin
    recip_read = 16'd0;
    for (position_read = 0; position_read < 8; position_read = position_read + 1) begin
      if (op0_col == position_read[2:0]) begin
        recip_read = recip[position_read];
      end
    end
  end

  always @(posedge engine_clk) begin
    if (op0_valid) begin
      pick_recip <= recip_read;
    end
  end

  // Lane controls, decoded from the operation waiting to issue and
  // registered with it, so that only registered selects reach the lanes.
  // Each select takes one operand source.
  localparam integer A_BASIS = 0;
  localparam integer A_PICK = 1;
  localparam integer A_FORWARD = 2;
  localparam integer A_PHASE_NEG = 3;
  localparam integer A_SLOT = 4;
  localparam integer A_SCALE = 5;
  localparam integer A_RHO = 6;
  localparam integer A_ROOT = 7;
  localparam integer B_GRAM = 0;
  localparam integer B_BASIS = 1;
  localparam integer B_START = 2;
  localparam integer B_SLOT = 3;
  localparam integer B_SCALE = 4;
  localparam integer B_RECIP = 5;
  localparam integer B_RHO = 6;
  localparam integer B_ENTRY = 7;
  localparam integer B_PREDICTED = 8;
  localparam integer B_PHASE = 9;
  localparam integer A_JUNCTION = 8;
  localparam integer B_JUNCTION = 10;
  localparam integer B_SLOT_POSITIVE = 11;
  localparam integer A_PHASE = 9;
  localparam integer B_JOIN = 12;

  reg [9:0]  next_a;
  reg [12:0] next_b;
  reg [1:0] next_command;
  reg       next_conj;
  reg       next_all;
  reg       next_four;
  reg [9:0]  op1_a;
  reg [12:0] op1_b;
  reg [3:0] op1_basis_column;
  reg [1:0] op1_command;
  reg       op1_conj_b;
  reg       op1_all;
  reg       op1_four;
  reg       op1_preload;

  always @(*) begin
    next_a = 10'd0;
    next_b = 13'd0;
    next_command = OP_CLR;
    next_conj = 1'b0;
    next_all = 1'b1;
    next_four = 1'b0;
    case (op0_kind)
      K_GRAM: begin
        next_all = 1'b0;
        next_four = 1'b1;
        next_command = op0_first ? OP_CLR : OP_MAC;
        next_a[A_BASIS] = 1'b1;
        next_b[B_GRAM] = op0_pass[0] && !op0_col[2];
        next_b[B_BASIS] = !(op0_pass[0] && !op0_col[2]);
        next_conj = 1'b1;
      end
      K_CHAIN: begin
        next_all = 1'b0;
        next_command = op0_first ? OP_CLR : OP_MAC;
        next_a[A_SCALE] = op0_scale;
        next_a[A_SLOT] = !op0_scale;
        next_b[B_START] = op0_scale;
        next_b[B_SLOT] = !op0_scale;
        next_conj = op0_conj;
      end
      K_SCALE: begin
        next_all = 1'b0;
        next_a[A_SLOT] = 1'b1;
        next_b[B_RECIP] = 1'b1;
      end
      K_SQUARE: begin
        next_all = 1'b0;
        next_a[A_RHO] = 1'b1;
        next_b[B_RHO] = 1'b1;
        next_conj = 1'b1;
      end
      K_PHASE: begin
        next_all = 1'b0;
        next_a[A_ROOT] = 1'b1;
        next_b[B_RHO] = 1'b1;
        next_conj = 1'b1;
      end
      K_RHS: begin
        next_command = op0_first ? OP_CLR : OP_MAC;
        next_a[A_PICK] = 1'b1;
        next_b[B_ENTRY] = 1'b1;
        next_conj = 1'b1;
      end
      K_PRED: begin
        next_command = op0_first ? OP_CLR : OP_MAC;
        next_a[A_PICK] = 1'b1;
        next_b[B_ENTRY] = 1'b1;
      end
      K_RHO: begin
        next_a[A_PICK] = 1'b1;
        next_b[B_PREDICTED] = 1'b1;
        next_conj = 1'b1;
      end
      K_RES: begin
        next_command = OP_LOAD;
        next_a[A_PHASE_NEG] = 1'b1;
        next_b[B_PREDICTED] = 1'b1;
      end
      K_TURN: begin
        next_a[A_PICK] = 1'b1;
        next_b[B_PHASE] = 1'b1;
        next_conj = 1'b1;
      end
      K_JPRED: begin
        next_command = op0_first ? OP_CLR : OP_MAC;
        next_a[A_PICK] = 1'b1;
        next_b[B_SLOT_POSITIVE] = 1'b1;
      end
      K_JRHO: begin
        next_a[A_PICK] = 1'b1;
        next_b[B_PREDICTED] = 1'b1;
        next_conj = 1'b1;
      end
      K_JOIN: begin
        next_all = 1'b0;
        next_a[A_PHASE] = 1'b1;
        next_b[B_JOIN] = 1'b1;
        next_conj = 1'b1;
      end
      K_MULT: begin
        next_a[A_FORWARD] = op0_forward;
        next_a[A_PICK] = !op0_forward;
        next_b[B_RECIP] = 1'b1;
      end
      default: begin
        next_command = op0_first ? OP_CLR : OP_MAC;
        next_a[A_FORWARD] = op0_forward;
        next_a[A_PICK] = !op0_forward;
        next_b[B_SCALE] = op0_scale;
        next_b[B_SLOT] = !op0_scale;
        next_conj = op0_conj && !op0_scale;
      end
    endcase
  end

  always @(posedge engine_clk) begin
    if (op0_take) begin
      op1_a <= next_a;
      op1_b <= next_b;
      op1_basis_column <= 4'd1 << op0_col[1:0];
      op1_command <= next_command;
      op1_conj_b <= next_conj;
      op1_all <= next_all;
      op1_four <= next_four;
      op1_preload <= (op0_kind == K_RES);
    end else if (jtag[2]) begin
      op1_a <= 10'd1 << A_JUNCTION;
      op1_b <= 13'd1 << B_JUNCTION;
      op1_command <= OP_CLR;
      op1_conj_b <= 1'b1;
      op1_all <= 1'b1;
      op1_four <= 1'b0;
      op1_preload <= 1'b0;
    end
  end

  // The basis prefetch's read pointer, one-hot
  reg [3:0] rhs_read_hot;

  always @(posedge engine_clk) begin
    if (!rst_n || (start && (phase == P_IDLE))) begin
      rhs_read_hot <= 4'd1;
    end else if (rhs_pop) begin
      rhs_read_hot <= {rhs_read_hot[2:0], rhs_read_hot[3]};
    end
  end

  reg [31:0] basis_b;
  reg [31:0] lane_a_word;
  reg [31:0] lane_b_word;

  // Junction sum operands: the beat in the read data, lane j taking its
  // sample j as the later sample and the sample a lag back, from this beat
  // or the one before, as the earlier.
  wire [4:0]   slot_read_index = (phase == P_JSUM) ? jslot_read : op1_aslot;
  genvar       lag_position;
  wire [191:0] junction_window = {hop_rd_data, first_hop};
  wire [3:0]   junction_keep;
  wire [31:0]  junction_lag [0:3];

  generate
    for (lag_position = 0; lag_position < 4; lag_position = lag_position + 1) begin : g_junction_lag
      localparam [2:0] POSITION = lag_position;
      wire [3:0] bin = {1'b0, op1_jsub, POSITION[1:0]};
      wire [2:0] back = 3'd4 + POSITION - {1'b0, jpass_lag};

      assign junction_keep[lag_position] = (bin >= {1'b0, jpass_low}) && (bin <= {1'b0, jpass_low} + 4'd4);
      assign junction_lag[lag_position] = widen(junction_window[24*back +: 24]);
    end
  endgenerate

  always @(*) begin
    entry_b = 32'd0;
    basis_b = 32'd0;
    for (l = 0; l < 4; l = l + 1) begin
      entry_b = entry_b | (rhs_read_hot[l] ? rhs_entries[l] : 32'd0);
      basis_b = basis_b | (op1_basis_column[l] ? bas_rdata[32*l +: 32] : 32'd0);
    end
    slot_a = slot[slot_read_index];
    slot_b = slot[op1_bslot];
    slot_b_neg = {negate16(slot_b[31:16]), negate16(slot_b[15:0])};
    lane_valid = {LANES{1'b0}};
    lane_op = {(2*LANES){1'b0}};
    lane_a = {(32*LANES){1'b0}};
    lane_b = {(32*LANES){1'b0}};
    lane_conj = {LANES{1'b0}};
    lane_preload_i = {(40*LANES){1'b0}};
    lane_preload_q = {(40*LANES){1'b0}};
    for (l = 0; l < LANES; l = l + 1) begin
      lane_valid[l] = op1_valid && (op1_all || (op1_four && (l < 4)) || (l == 0));
      lane_a_word = ((op1_a[A_BASIS] && (l < 4)) ? bas_rdata[32*(l % 4) +: 32] : 32'd0)
        | (op1_a[A_PICK] ? pick_a[l] : 32'd0)
        | (op1_a[A_FORWARD] ? forward[l] : 32'd0)
        | (op1_a[A_PHASE_NEG] ? {p_q, p_neg_i} : 32'd0)
        | ((op1_a[A_SLOT] && (l == 0)) ? slot_a : 32'd0)
        | ((op1_a[A_SCALE] && (l == 0)) ? SCALE_14 : 32'd0)
        | ((op1_a[A_RHO] && (l == 0)) ? {rho16_q, rho16_i} : 32'd0)
        | ((op1_a[A_ROOT] && (l == 0)) ? {16'd0, root_m} : 32'd0)
        | ((op1_a[A_PHASE] && (l == 0)) ? {p_q, p_i} : 32'd0)
        | ((op1_a[A_JUNCTION] && (l < 4) && junction_keep[l % 4]) ? widen(hop_rd_data[24*(l % 4) +: 24]) : 32'd0);
      lane_b_word = (op1_b[B_GRAM] ? gram_entry : 32'd0)
        | (op1_b[B_BASIS] ? basis_b : 32'd0)
        | (op1_b[B_START] ? chain_start : 32'd0)
        | (op1_b[B_SLOT] ? slot_b_neg : 32'd0)
        | (op1_b[B_SCALE] ? SCALE_14 : 32'd0)
        | (op1_b[B_RECIP] ? {16'd0, pick_recip} : 32'd0)
        | (op1_b[B_RHO] ? {rho16_q, rho16_i} : 32'd0)
        | (op1_b[B_ENTRY] ? entry_b : 32'd0)
        | (op1_b[B_PREDICTED] ? predicted[l] : 32'd0)
        | (op1_b[B_PHASE] ? {p_q, p_i} : 32'd0)
        | (op1_b[B_SLOT_POSITIVE] ? slot_b : 32'd0)
        | ((op1_b[B_JOIN] && (l == 0)) ? {fit_w_q, fit_w_i} : 32'd0)
        | ((op1_b[B_JUNCTION] && (l < 4)) ? junction_lag[l % 4] : 32'd0);
      if (lane_valid[l]) begin
        lane_op[2*l +: 2] = op1_command;
        lane_a[32*l +: 32] = lane_a_word;
        lane_b[32*l +: 32] = lane_b_word;
        lane_conj[l] = op1_conj_b;
        // (y << 15) + 2^14 - 1 - conj(p) prediction, so that the floor of
        // its 2^-15 is y - rnd(conj(p) prediction, 15)
        if (op1_preload) begin
          lane_preload_i[40*l +: 40] = {{11{pick_a[l][13]}}, pick_a[l][13:0], 15'h3FFF};
          lane_preload_q[40*l +: 40] = {{11{pick_a[l][29]}}, pick_a[l][29:16], 15'h3FFF};
        end
      end
    end
  end

  // Halves of the earlier bins' Gram entries, added to the hop's entries in
  // the next cycle, because the sum and its saturation do not fit behind
  // the rounding. A lane's chain over the earlier bins follows its chain
  // over the hop's bins, so each lane keeps its last hop entry and one adder
  // pair a lane serves every position.
  reg        half_valid;
  reg [2:0]  half_col;
  reg        half_pass;
  reg [31:0] half_entry [0:3];
  reg [31:0] gram_last [0:3];
  wire [31:0] half_sum [0:3];

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= capture_half;
    end
  end

  always @(posedge factor_clk) begin
    if (capture_half) begin
      half_col <= d3_col;
      half_pass <= d3_pass[0];
    end
  end

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_half
      always @(posedge factor_clk) begin
        if (capture_half) begin
          half_entry[lane] <= {halve(lane_acc_q[40*lane +: 40], 1'b0), halve(lane_acc_i[40*lane +: 40], 1'b1)};
        end
        if (capture_gram) begin
          gram_last[lane] <= result[lane];
        end
      end

      assign half_sum[lane] = {add16(gram_last[lane][31:16], half_entry[lane][31:16]), add16(gram_last[lane][15:0], half_entry[lane][15:0])};
    end
  endgenerate

  // Gram entries and the factor. A hop entry and a sum with a half never
  // come in one cycle, so they share one write port.
  wire        gram_write = capture_gram || half_valid;
  wire [2:0]  gram_write_col = half_valid ? half_col : d3_col;
  wire        gram_write_pass = half_valid ? half_pass : d3_pass[0];
  wire [31:0] gram_value [0:3];

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_gram_value
      assign gram_value[lane] = half_valid ? half_sum[lane] : result[lane];
    end
  endgenerate

  // a junction sum's value, taken from the shifter
  wire [4:0]  slot_write_index = junction_store ? jslot_write : d3_dslot;
  wire [31:0] slot_write_value = junction_store ? {rho16_q, rho16_i} : result[0];

  genvar position;

  generate
    for (position = 0; position < 28; position = position + 1) begin : g_slot
      localparam integer ROW = (position >= 21) ? 7 : (position >= 15) ? 6 : (position >= 10) ? 5 : (position >= 6) ? 4 : (position >= 3) ? 3 : (position >= 1) ? 2 : 1;
      localparam integer COL_VALUE = position - ROW * (ROW - 1) / 2;
      localparam integer PASS_VALUE = ROW / 4;
      localparam [2:0] COL = COL_VALUE[2:0];
      localparam [1:0] PASS = PASS_VALUE[1:0];
      localparam [4:0] INDEX = position;

      always @(posedge factor_clk) begin
        if (gram_write && (gram_write_col == COL) && (gram_write_pass == PASS[0])) begin
          slot[position] <= gram_value[ROW % 4];
        end else if (capture_slot && (slot_write_index == INDEX)) begin
          slot[position] <= slot_write_value;
        end
      end
    end

    for (position = 0; position < 8; position = position + 1) begin : g_diag
      localparam integer PASS_VALUE = position / 4;
      localparam [2:0] COL = position;
      localparam [1:0] PASS = PASS_VALUE[1:0];

      always @(posedge factor_clk) begin
        if (gram_write && (gram_write_col == COL) && (gram_write_pass == PASS[0])) begin
          diag[position] <= gram_value[position % 4][15:0];
        end
      end
    end
  endgenerate

  // Pivot to the reciprocal square root, floored at 2^21, and P = |rho16|^2
  // of the phase.
  wire [39:0] acc0_i = lane_acc_i[39:0];
  wire [39:0] acc0_q = lane_acc_q[39:0];
  wire        pivot_low = acc0_i[39] || (acc0_i[38:21] == 18'd0);

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      rsq_valid <= 1'b0;
      rsq_x <= 40'd0;
    end else begin
      rsq_valid <= capture_pivot || capture_square;
      if (capture_pivot) begin
        rsq_x <= pivot_low ? 40'd2097152 : acc0_i;
      end else if (capture_square) begin
        rsq_x <= {8'd0, acc0_i[31:0]};
      end else begin
        rsq_x <= 40'd0;
      end
    end
  end

  // r = sat16(rnd(m, k - 11)), taken as rnd(m * 2^11, k) in two steps
  wire [27:0] recip_scaled = {rsq_m, 12'd0} >> rsq_k;
  wire [26:0] recip_half = recip_field[27:1] + {26'd0, recip_field[0]};

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      rsq_wait <= 1'b0;
      recip_stage <= 1'b0;
      recip_valid <= 8'd0;
    end else begin
      if (capture_pivot) begin
        rsq_wait <= 1'b1;
      end else if (rsq_out_valid) begin
        rsq_wait <= 1'b0;
      end
      recip_stage <= rsq_wait && rsq_out_valid;
      if ((start && (phase == P_IDLE)) || junction_finish) begin
        recip_valid <= 8'd0;
      end else if (recip_stage) begin
        recip_valid[pivot_col] <= 1'b1;
      end
    end
  end

  always @(posedge engine_clk) begin
    if (rsq_wait && rsq_out_valid) begin
      recip_field <= recip_scaled;
    end
    if (capture_pivot) begin
      pivot_col <= d3_col;
    end
    if (recip_stage) begin
      recip[pivot_col] <= (recip_half[26:15] != 12'd0) ? 16'h7FFF : recip_half[15:0];
    end
  end

  // Rho of the first pass. The sum is kept in two halves and the low half's
  // carry joins the high half one cycle later, because a 34-bit carry chain
  // does not fit the cycle after the tree.
  reg [20:0] rho_low_i;
  reg [20:0] rho_low_q;
  reg [13:0] rho_high_i;
  reg [13:0] rho_high_q;
  reg [13:0] rho_late_i;
  reg [13:0] rho_late_q;
  reg        rho_late;

  // A junction sum is taken conjugated by adding the negated Q of each tree
  // sum, and the sums are cleared once the normalization has loaded one.
  wire rho_conjugate = jconjugate[4];
  // The normalizer takes a junction sum in the cycle before the next sum's
  // first product arrives, which then starts the sums again.
  wire rho_restart = (phase == P_JSUM) && (jstep == J_LOAD) && (!jfrom_slot || (jsum == 5'd20));

  always @(posedge engine_clk) begin
    if (start && (phase == P_IDLE)) begin
      rho_low_i <= 21'd0;
      rho_low_q <= 21'd0;
      rho_high_i <= 14'd0;
      rho_high_q <= 14'd0;
      rho_late <= 1'b0;
    end else begin
      rho_late <= d5_rho;
      if (d5_rho) begin
        rho_low_i <= {1'b0, rho_restart ? 20'd0 : rho_low_i[19:0]} + {1'b0, tree_sum_i[19:0]};
        rho_low_q <= {1'b0, rho_restart ? 20'd0 : rho_low_q[19:0]} + {1'b0, tree_sum_q[19:0] ^ {20{rho_conjugate}}}
          + {20'd0, rho_conjugate};
      end else if (rho_restart) begin
        rho_low_i <= 21'd0;
        rho_low_q <= 21'd0;
      end else begin
        rho_low_i[20] <= 1'b0;
        rho_low_q[20] <= 1'b0;
      end
      if (rho_restart) begin
        rho_high_i <= 14'd0;
        rho_high_q <= 14'd0;
      end else begin
        rho_high_i <= rho_high_i + (rho_late ? rho_late_i : 14'd0) + {13'd0, rho_low_i[20]};
        rho_high_q <= rho_high_q + (rho_late ? rho_late_q : 14'd0) + {13'd0, rho_low_q[20]};
      end
    end
  end

  // This register stays on the free clock, because the tree sum moves while
  // other engines use the tree and it loads every cycle.
  always @(posedge clk) begin
    rho_late_i <= tree_sum_i[33:20];
    rho_late_q <= tree_sum_q[33:20] ^ {14{rho_conjugate}};
  end

  wire [33:0] rho_i = {rho_high_i, rho_low_i[19:0]};
  wire [33:0] rho_q = {rho_high_q, rho_low_q[19:0]};

  always @(*) begin
    rho_settled = !rho_late && !rho_low_i[20] && !rho_low_q[20];
  end

  // P, then the reciprocal square root, then p. The phase registers load
  // only in their step, and p holds from there until the next start.
  reg        phase_default;
  reg [5:0]  root_shift;
  reg [39:0] phase_stage_i;
  reg [39:0] phase_stage_q;
  reg        phase_stage_valid;
  reg        p_written;

  wire [33:0] norm_source_i = ((phase == P_JSUM) && jfrom_slot) ? {{18{slot_a[15]}}, slot_a[15:0]} : rho_i;
  wire [33:0] norm_source_q = ((phase == P_JSUM) && jfrom_slot) ? {{18{slot_a[31]}}, slot_a[31:16]} : rho_q;

  always @(posedge engine_clk) begin
    begin
      if (norm_load) begin
        rho_work_i <= norm_source_i;
        rho_work_q <= norm_source_q;
        rho_shifted <= 1'b0;
        rho_sticky_i <= 1'b0;
        rho_sticky_q <= 1'b0;
      end
      if (norm_shift && norm_far) begin
        rho_work_i <= {{4{rho_work_i[33]}}, rho_work_i[33:4]};
        rho_work_q <= {{4{rho_work_q[33]}}, rho_work_q[33:4]};
        rho_shifted <= 1'b1;
        rho_sticky_i <= rho_sticky_i || (rho_work_i[3:0] != 4'd0);
        rho_sticky_q <= rho_sticky_q || (rho_work_q[3:0] != 4'd0);
      end else if (norm_shift && norm_wide) begin
        rho_work_i <= {rho_work_i[33], rho_work_i[33:1]};
        rho_work_q <= {rho_work_q[33], rho_work_q[33:1]};
        rho_shifted <= 1'b1;
        rho_sticky_i <= rho_sticky_i || rho_work_i[0];
        rho_sticky_q <= rho_sticky_q || rho_work_q[0];
      end
    end
    if (capture_square) begin
      phase_default <= !rho_shifted && (acc0_i[31:16] == 16'd0);
    end
    if (rsq_out_valid && root_wait) begin
      root_m <= rsq_m;
      root_shift <= rsq_k - 6'd1;
    end
    if (capture_phase) begin
      phase_stage_i <= $signed(acc0_i) >>> root_shift;
      phase_stage_q <= $signed(acc0_q) >>> root_shift;
    end
  end

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      root_wait <= 1'b0;
      phase_stage_valid <= 1'b0;
      p_written <= 1'b0;
      p_ready <= 1'b0;
    end else begin
      if (capture_square) begin
        root_wait <= 1'b1;
      end else if (rsq_out_valid) begin
        root_wait <= 1'b0;
      end
      phase_stage_valid <= capture_phase;
      p_written <= phase_stage_valid;
      p_ready <= p_written;
    end
  end

  always @(posedge engine_clk) begin
    if (start && (phase == P_IDLE)) begin
      p_i <= 16'h7FFF;
      p_q <= 16'd0;
    end else if (phase_stage_valid && !join_second) begin
      p_i <= phase_default ? 16'h7FFF : finish16(phase_stage_i);
      p_q <= phase_default ? 16'd0 : finish16(phase_stage_q);
    end
  end

  // t of the second junction, then w. Every sample of the hop is in one of
  // the diagonal sums of G of the two sides, so a hop that leaves every
  // junction sum zero is all zero, and it gets no join.
  wire capture_join = d3_valid && (d3_kind == K_JOIN);

  always @(posedge engine_clk) begin
    if (phase_stage_valid && join_second) begin
      fit_w_i <= phase_default ? 16'h7FFF : finish16(phase_stage_i);
      fit_w_q <= phase_default ? 16'd0 : finish16(phase_stage_q);
    end else if (capture_join) begin
      fit_w_i <= result[0][15:0];
      fit_w_q <= result[0][31:16];
    end
  end

  always @(posedge engine_clk) begin
    if (!rst_n || (start && (phase == P_IDLE))) begin
      fit_join <= 1'b0;
      join_energy <= 1'b0;
    end else begin
      if (junction_store && ((rho16_i != 16'd0) || (rho16_q != 16'd0))) begin
        join_energy <= 1'b1;
      end
      if (capture_join) begin
        fit_join <= join_energy;
      end
    end
  end

  always @(posedge engine_clk) begin
    if (start && (phase == P_IDLE)) begin
      p_neg_i <= 16'h8001;
    end else if (p_written) begin
      p_neg_i <= 16'd0 - p_i;
    end
  end

  // Turned reference and the coefficient. The turn's rounding is taken into
  // a register and the sum with d, its saturation and the rounding to cq
  // follow in the next cycle, so cq lands five cycles after the turn is at
  // the lanes. Each turn follows the back step that finished its d, and
  // the next back step's multiplication returns after the turn, so d is
  // taken from the last multiplication's result.
  reg [2:0]  turn_col;
  reg [31:0] finished [0:LANES-1];

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      turn_write <= 1'b0;
    end else begin
      turn_write <= capture_turn;
    end
  end

  always @(posedge engine_clk) begin
    if (capture_turn) begin
      turn_col <= d3_col;
    end
  end

  wire [31:0] coefficient [0:LANES-1];

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_coefficient
      always @(posedge antenna_clk) begin
        if (capture_turn) begin
          turned[lane] <= result[lane];
        end
      end

      always @(posedge engine_clk) begin
        if (d3_valid && (d3_kind == K_MULT)) begin
          finished[lane] <= result[lane];
        end
      end

      assign coefficient[lane] = {add16(turned[lane][31:16], finished[lane][31:16]),
        add16(turned[lane][15:0], finished[lane][15:0])};
    end
  endgenerate

  // Loader. A step moves every lane's buffers down by one antenna: lane 0's
  // cq leaves for the reference rows, and a new antenna, read as two hop
  // beats and two reference rows, enters at the top lane. A step takes two
  // cycles, or four when the reference rows are both read and written.
  // Writes start at count 5, the first cycle after the last turn's cq has
  // landed, and a step's reads come four cycles before its move. Once the
  // last right-hand side has read the residuals, the group's references are
  // read again into the sample buffers for the turns, and the state stays.
  wire [4:0] read_rel = load_count[4:0] - 5'd1;
  wire [3:0] read_step = read_rel[4:1];
  wire       read_time = load_busy && (load_count >= 6'd1)
    && (read_step < STEP_COUNT);
  wire [6:0] read_antenna = load_in_base + {3'd0, read_step};
  wire       read_sub = read_rel[0];
  wire       read_ok = read_time && !read_antenna[6];
  wire [7:0] read_pair_row = 8'd160 + 8'd3 * {3'd0, read_antenna[5:1]} + {7'd0, read_antenna[0]} + {7'd0, read_sub};

  wire [4:0] step_rel = load_count[4:0] - 5'd5;
  wire [3:0] step = step_rel[4:1];
  wire       step_time = load_busy && (load_count >= 6'd5) && (step < STEP_COUNT);
  wire       write_time = step_time;
  wire       write_sub = step_rel[0];
  wire       first_arrival = step_time && !step_rel[0];
  wire       move_now = step_time && step_rel[0];
  wire       in_odd = load_in_base[0] ^ step[0];
  wire [6:0] out_antenna = load_out_base + {3'd0, step};
  wire       write_ok = write_time && load_out_en && !out_antenna[6];
  wire [7:0] out_pair_row = 8'd160 + 8'd3 * {3'd0, out_antenna[5:1]};
  wire [5:0] load_last = LOAD_NARROW_LAST;

  // Pending work is always over by the time the fit returns to P_IDLE. The
  // terms stay in the engine's enable so that the hold proof closes by
  // induction over a few cycles.
  assign engine_pending = op0_valid || op1_valid || d1_valid || d2_valid || d3_valid || d4_rho || d5_rho
    || gram_op || (gram_keep != 3'd0) || rhs_reading || (rhs_tag != 3'd0)
    || rsq_valid || rsq_wait || recip_stage || root_wait || phase_stage_valid || p_written || p_ready
    || rho_late || rho_low_i[20] || rho_low_q[20] || half_valid || turn_write
    || load_busy || (load_tag != 4'd0) || hop_rd_en || cov_ce || est_ce || (jtag != 4'd0);

  wire junction_beat = op1_valid && (op1_kind == K_JSUM);

  // factor and antenna buffer gates
  wire factor_enable = capture_gram || capture_half || half_valid || capture_slot;
  wire antenna_enable = capture_state || step_time || junction_beat || capture_residual || capture_turn || turn_write;

  csir_clock_gate u_factor_gate (
    .CLK  (clk),
    .ENA  (factor_enable),
    .SE   (scan_en),
    .GCLK (factor_clk)
  );

  csir_clock_gate u_antenna_gate (
    .CLK  (clk),
    .ENA  (antenna_enable),
    .SE   (scan_en),
    .GCLK (antenna_clk)
  );

  // data of the reads behind the current step, zero where none was made
  wire [95:0]  arrived_hop = load_tag[3] ? hop_rd_data : 96'd0;
  wire [127:0] load_data = solving ? est_rdata[127:0] : cov_rdata;
  wire [127:0] arrived_cov = (load_tag[3] && (ref_valid || solving)) ? load_data : 128'd0;

  reg [191:0] entering;

  always @(*) begin
    if (!in_odd) begin
      entering = {arrived_cov[63:0], first_cov};
    end else begin
      entering = {arrived_cov, first_cov[127:64]};
    end
  end

  wire [191:0] entering_hop = {arrived_hop, first_hop};

  // The junction's pass starts the next group's load at the last product
  // of u. The program issues without stalls from there, so the loader's
  // first move comes in the cycle in which the group's rho issues, which
  // takes the prediction from its capture in that cycle. A junction hop
  // loads its first group once the sums have read the hop.
  wire junction_load = jmode && op0_take && (op0_kind == K_PRED) && op0_last;
  wire junction_first_load = (phase == P_JSUM) && jread && (jread_sum == jread_last) && (jbeat == 7'd127);
  wire load_start_hop = (start && (phase == P_IDLE) && !junction_start) || junction_first_load
    || (group_end && !jmode) || junction_load;
  wire load_next_pass = !fit_pass && (group == GROUP_LAST);
  wire again_start = op0_take && (op0_kind == K_RHS) && (op0_col == 3'd7) && (op0_index == 3'd7) && fit_pass && ref_valid;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_tag <= 4'd0;
      again_ready <= 1'b0;
    end else begin
      load_tag <= {load_tag[2:0], read_ok};
      if (load_start_hop) begin
        load_busy <= 1'b1;
        load_count <= 6'd0;
        load_again <= 1'b0;
        again_ready <= 1'b0;
        if ((start && (phase == P_IDLE)) || junction_first_load) begin
          load_out_en <= 1'b0;
          load_in_base <= 7'd0;
        end else begin
          load_out_en <= fit_pass;
          load_in_base <= load_next_pass ? 7'd0 : ({2'd0, group} + 7'd1) * GROUP_STRIDE;
        end
        load_out_base <= {2'd0, group} * GROUP_STRIDE;
      end else if (again_start) begin
        load_busy <= 1'b1;
        load_count <= 6'd0;
        load_again <= 1'b1;
        load_out_en <= 1'b0;
        load_in_base <= {2'd0, group} * GROUP_STRIDE;
      end else if (load_busy) begin
        load_count <= load_count + 6'd1;
        if (load_count == load_last) begin
          load_busy <= 1'b0;
          again_ready <= load_again;
        end
      end
    end
  end

  // The junction sums keep the beat before the one at the lanes here.
  always @(posedge antenna_clk) begin
    if (first_arrival) begin
      first_hop <= arrived_hop;
      first_cov <= arrived_cov;
    end else if (junction_beat) begin
      first_hop <= hop_rd_data;
    end
  end

  // lane 0's cq as the reference rows take it
  wire [191:0] leaving;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_leaving
      assign leaving[24*lane +: 24] = {sample[0][28*lane + 14 +: 12], sample[0][28*lane +: 12]};
    end
  endgenerate

  // memory requests
  always @(posedge engine_clk) begin
    if (!rst_n) begin
      hop_rd_en <= 1'b0;
      hop_rd_addr <= 7'd0;
      cov_ce <= 1'b0;
      cov_we <= 1'b0;
      cov_addr <= 8'd0;
      cov_wdata <= 128'd0;
    end else begin
      hop_rd_en <= (read_ok && !load_again && !solving) || jread;
      hop_rd_addr <= jread ? jbeat : (read_ok && !load_again && !solving) ? {read_antenna[5:0], read_sub} : 7'd0;
      cov_ce <= 1'b0;
      cov_we <= 1'b0;
      cov_addr <= 8'd0;
      cov_wdata <= 128'd0;
      if (read_ok && ref_valid) begin
        cov_ce <= 1'b1;
        cov_addr <= read_pair_row;
      end else if (write_ok && !write_sub && solving) begin
        cov_ce <= 1'b1;
        cov_we <= 1'b1;
        if (!out_antenna[0]) begin
          cov_addr <= out_pair_row;
          cov_wdata <= leaving[127:0];
        end else begin
          cov_addr <= out_pair_row + 8'd2;
          cov_wdata <= leaving[191:64];
        end
      end else if (write_ok && out_antenna[0] && solving) begin
        cov_ce <= 1'b1;
        cov_we <= 1'b1;
        cov_addr <= out_pair_row + 8'd1;
        cov_wdata <= {leaving[63:0], carry};
      end
    end
  end

  always @(posedge antenna_clk) begin
    if (write_ok && !write_sub && !out_antenna[0]) begin
      carry <= leaving[191:128];
    end
  end

  // The estimates port: a hop's cq of antenna a goes to row 4a + 3, packed
  // as a record row. A reference solve reads the targets z of antenna a as
  // the reference transform writes them, coefficients 0 to 3 from row
  // 4a + ((h + 1) & 3) and 4 to 7 from row 4a + ((h + 2) & 3), coefficient
  // 4r + j at bits 32j + 31 to 32j of row r as {Q, I}. Bits 191 to 128 are
  // not read. The write data leave in the cycle after the request is
  // registered, before the loader's move of that step.
  wire [1:0] target_first_row = hop + 2'd1;
  wire [1:0] target_second_row = hop + 2'd2;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      est_ce <= 1'b0;
      est_we <= 1'b0;
      est_addr <= 8'd0;
    end else begin
      est_ce <= (read_ok && solving) || (write_ok && !write_sub && !solving);
      est_we <= write_ok && !write_sub && !solving;
      if (read_ok && solving) begin
        est_addr <= {read_antenna[5:0], read_sub ? target_second_row : target_first_row};
      end else if (write_ok && !write_sub && !solving) begin
        est_addr <= {out_antenna[5:0], 2'b11};
      end else begin
        est_addr <= 8'd0;
      end
    end
  end

  assign est_wdata = est_we ? leaving : 192'd0;

  // Lane results into the antenna state, and the loader's moves, which bring
  // a new antenna's reference in at the top lane
  always @(posedge antenna_clk) begin
    for (m = 0; m < LANES; m = m + 1) begin
      if (move_now && !load_again) begin
        if ((m == LANES - 1) && solving) begin
          state[m] <= {arrived_cov, first_cov};
        end else if (m == LANES - 1) begin
          for (field = 0; field < 8; field = field + 1) begin
            state[m][32*field +: 32] <= widen(entering[24*field +: 24]);
          end
        end else begin
          state[m] <= state[m + 1];
        end
      end else begin
        for (field = 0; field < 8; field = field + 1) begin
          if (capture_state && (d3_col == field[2:0])) begin
            state[m][32*field +: 32] <= result[m];
          end
        end
      end
    end
  end

  always @(posedge engine_clk) begin
    for (m = 0; m < LANES; m = m + 1) begin
      if (capture_predicted) begin
        predicted[m] <= result[m];
      end
    end
  end

  // Sample buffers: loader moves, the residual written over the sample that
  // its operation read, and cq over the reference entry of its turn, both
  // through one write port.
  wire        sample_write = capture_residual || turn_write;
  wire [2:0]  sample_field = turn_write ? turn_col : d3_col;
  wire [27:0] sample_entry [0:LANES-1];

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_sample_entry
      assign sample_entry[lane] = turn_write ? sample14({round12(coefficient[lane][31:16]), round12(coefficient[lane][15:0])})
        : {lane_acc_q[40*lane + 15 +: 14], lane_acc_i[40*lane + 15 +: 14]};
    end
  endgenerate

  always @(posedge antenna_clk) begin
    for (n = 0; n < LANES; n = n + 1) begin
      if (move_now) begin
        if (n == LANES - 1) begin
          for (field = 0; field < 8; field = field + 1) begin
            sample[n][28*field +: 28] <= sample14(load_again ? entering[24*field +: 24] : entering_hop[24*field +: 24]);
          end
        end else begin
          sample[n] <= sample[n + 1];
        end
      end else begin
        for (field = 0; field < 8; field = field + 1) begin
          if (sample_write && (sample_field == field[2:0])) begin
            sample[n][28*field +: 28] <= sample_entry[n];
          end
        end
      end
    end
  end

endmodule

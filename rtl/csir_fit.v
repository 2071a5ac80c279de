// Fits one hop to the user's basis. The Gram matrix is built on lanes 0..3 from
// basis rows streamed out of the basis memory and factored on lane 0 with one
// reciprocal square root per pivot, and the first
// group's right-hand sides fill the pivots' latency. The antennas then pass
// through the lanes in groups of LANES, one antenna per lane, for right-hand
// side, substitution, rho against the old reference and the write-back of cq
// over it. Operations issue in program order behind a small scoreboard, and an
// operand that returns in the cycle of issue is taken from the rounding.
module csir_fit #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                start,
  output reg                 done,
  output reg  [39:0]         rho_i,
  output reg  [39:0]         rho_q,

  /* verilator lint_off UNUSEDSIGNAL */
  // hop context
  input  wire [2:0]          hop_user,
  input  wire [1:0]          hop_index,
  input  wire                user_valid,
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
  output wire [40*LANES-1:0] lane_preload_i,
  output wire [40*LANES-1:0] lane_preload_q,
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
  output wire                est_ce,
  output wire                est_we,
  output wire [7:0]          est_addr,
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
  localparam integer LOAD_CYCLES = 2 * LANES + 3;
  localparam integer READ_CYCLES = 2 * LANES;
  localparam integer GROUP_FINAL = GROUPS - 1;
  localparam [5:0] LOAD_LAST = LOAD_CYCLES[5:0];
  localparam [5:0] READ_STEPS = READ_CYCLES[5:0];
  localparam [4:0] GROUP_LAST = GROUP_FINAL[4:0];
  localparam [6:0] GROUP_STRIDE = LANES[6:0];

  // operation kinds
  localparam [2:0] K_GRAM = 3'd1;
  localparam [2:0] K_CHAIN = 3'd2;
  localparam [2:0] K_SCALE = 3'd3;
  localparam [2:0] K_RHS = 3'd4;
  localparam [2:0] K_MULT = 3'd5;
  localparam [2:0] K_SUB = 3'd6;
  localparam [2:0] K_RHO = 3'd7;

  // lane commands
  localparam [1:0] OP_MAC = 2'd0;
  localparam [1:0] OP_CLR = 2'd1;

  // A chain that starts from a scaled value, such as z << 14, starts with a
  // product by 2^14, so the lanes need no preload from this engine.
  localparam [31:0] SCALE_14 = 32'h0000_4000;

  // phases
  localparam [2:0] P_IDLE = 3'd0;
  localparam [2:0] P_GRAM = 3'd1;
  localparam [2:0] P_GRAM_DRAIN = 3'd2;
  localparam [2:0] P_CHOL = 3'd3;
  localparam [2:0] P_GROUP = 3'd4;
  localparam [2:0] P_FLUSH = 3'd5;

  // Cholesky steps
  localparam [2:0] C_PIVOT = 3'd0;
  localparam [2:0] C_COLUMN = 3'd1;
  localparam [2:0] C_SCALE = 3'd2;
  localparam [2:0] C_FINISH = 3'd3;
  localparam [2:0] C_RHS = 3'd4;

  // substitution blocks
  localparam [2:0] B_RHS = 3'd0;
  localparam [2:0] B_FMULT = 3'd1;
  localparam [2:0] B_FSUB = 3'd2;
  localparam [2:0] B_BMULT = 3'd3;
  localparam [2:0] B_BSUB = 3'd4;
  localparam [2:0] B_RHO = 3'd5;

  integer l;
  integer m;
  integer n;
  integer field;

  // unused shared outputs
  assign lane_preload_i = {(40*LANES){1'b0}};
  assign lane_preload_q = {(40*LANES){1'b0}};
  assign est_ce = 1'b0;
  assign est_we = 1'b0;
  assign est_addr = 8'd0;
  assign est_wdata = 192'd0;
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

  /* verilator lint_on UNUSEDSIGNAL */

  function [15:0] negate16;
    input [15:0] value;
    begin
      negate16 = 16'd0 - value;
    end
  endfunction

  // c12 sample to c16
  function [31:0] widen;
    input [23:0] sample;
    begin
      widen = {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
    end
  endfunction

  // Group program, block kind and index. The right-hand-side chains fill
  // the latency of the forward steps, and each back step is followed by the
  // rho operation of the coefficient it has just finished.
  function [5:0] block_of;
    input [5:0] index;
    begin
      case (index)
        6'd0: block_of = {B_RHS, 3'd0};
        6'd1: block_of = {B_RHS, 3'd1};
        6'd2: block_of = {B_FMULT, 3'd0};
        6'd3: block_of = {B_RHS, 3'd2};
        6'd4: block_of = {B_FSUB, 3'd1};
        6'd5: block_of = {B_RHS, 3'd3};
        6'd6: block_of = {B_FMULT, 3'd1};
        6'd7: block_of = {B_RHS, 3'd4};
        6'd8: block_of = {B_FSUB, 3'd2};
        6'd9: block_of = {B_RHS, 3'd5};
        6'd10: block_of = {B_FMULT, 3'd2};
        6'd11: block_of = {B_RHS, 3'd6};
        6'd12: block_of = {B_FSUB, 3'd3};
        6'd13: block_of = {B_RHS, 3'd7};
        6'd14: block_of = {B_FMULT, 3'd3};
        6'd15: block_of = {B_FSUB, 3'd4};
        6'd16: block_of = {B_FMULT, 3'd4};
        6'd17: block_of = {B_FSUB, 3'd5};
        6'd18: block_of = {B_FMULT, 3'd5};
        6'd19: block_of = {B_FSUB, 3'd6};
        6'd20: block_of = {B_FMULT, 3'd6};
        6'd21: block_of = {B_FSUB, 3'd7};
        6'd22: block_of = {B_FMULT, 3'd7};
        6'd23: block_of = {B_BMULT, 3'd7};
        6'd24: block_of = {B_BSUB, 3'd6};
        6'd25: block_of = {B_RHO, 3'd7};
        6'd26: block_of = {B_BMULT, 3'd6};
        6'd27: block_of = {B_BSUB, 3'd5};
        6'd28: block_of = {B_RHO, 3'd6};
        6'd29: block_of = {B_BMULT, 3'd5};
        6'd30: block_of = {B_BSUB, 3'd4};
        6'd31: block_of = {B_RHO, 3'd5};
        6'd32: block_of = {B_BMULT, 3'd4};
        6'd33: block_of = {B_BSUB, 3'd3};
        6'd34: block_of = {B_RHO, 3'd4};
        6'd35: block_of = {B_BMULT, 3'd3};
        6'd36: block_of = {B_BSUB, 3'd2};
        6'd37: block_of = {B_RHO, 3'd3};
        6'd38: block_of = {B_BMULT, 3'd2};
        6'd39: block_of = {B_BSUB, 3'd1};
        6'd40: block_of = {B_RHO, 3'd2};
        6'd41: block_of = {B_BMULT, 3'd1};
        6'd42: block_of = {B_BSUB, 3'd0};
        6'd43: block_of = {B_RHO, 3'd1};
        6'd44: block_of = {B_BMULT, 3'd0};
        default: block_of = {B_RHO, 3'd0};
      endcase
    end
  endfunction

  localparam [5:0] BLOCK_LAST = 6'd45;
  localparam [5:0] BLOCK_CREF = 6'd14;
  localparam [5:0] BLOCK_FIRST_MULT = 6'd2;

  // hop context
  reg [2:0]  phase;
  reg [1:0]  hop;
  reg        ref_valid;
  reg [15:0] eps;

  // Gram read counters, chain (row k, half g) over the hop's eight bins
  reg       gram_pass;
  reg [2:0] gram_row;
  reg [2:0] gram_bin;
  reg       gram_second;
  reg       gram_op;
  reg       gram_op_pass;
  reg [2:0] gram_op_row;
  reg [2:0] gram_op_bin;

  // generator counters
  reg [2:0] chol_step;
  reg [2:0] chol_col;
  reg [2:0] chol_row;
  reg [2:0] chol_index;
  reg [2:0] rhs_next;
  reg [4:0] group;
  reg       group_wait;
  reg [5:0] block;
  reg [2:0] block_op;

  // operation in the generator
  reg       gen_valid;
  reg [2:0] gen_kind;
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
  reg [2:0] op0_kind;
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
  reg [2:0]  op1_kind;
  reg        op1_first;
  reg        op1_scale;
  reg        op1_forward;
  reg        op1_last;
  reg [2:0]  op1_row;
  reg [2:0]  op1_col;
  reg [2:0]  op1_index;
  reg [1:0]  op1_pass;
  reg        op1_conj;
  reg [4:0]  op1_aslot;
  reg [4:0]  op1_bslot;
  reg [4:0]  op1_dslot;

  // operations on their way back from the lanes
  reg       d1_valid;
  reg [2:0] d1_kind;
  reg       d1_last;
  reg [2:0] d1_row;
  reg [2:0] d1_col;
  reg [1:0] d1_pass;
  reg [4:0] d1_dslot;
  reg       d2_valid;
  reg [2:0] d2_kind;
  reg       d2_last;
  reg [2:0] d2_row;
  reg [2:0] d2_col;
  reg [1:0] d2_pass;
  reg [4:0] d2_dslot;
  reg       d3_valid;
  reg [2:0] d3_kind;
  reg       d3_last;
  reg [2:0] d3_row;
  reg [2:0] d3_col;
  reg [1:0] d3_pass;
  reg [4:0] d3_dslot;
  reg       d4_rho;
  reg       d5_rho;

  // Cholesky factor. Position (i, j) below the diagonal holds G[j][i] until
  // the column's t and then L[i][j] replace it.
  reg [31:0] slot [0:27];
  reg [15:0] diag [0:7];
  reg [15:0] recip [0:7];

  // per-lane antenna state: z, then u, then c, in place
  reg [255:0] state [0:LANES-1];
  reg [191:0] sample [0:LANES-1];

  // loader
  reg         load_busy;
  reg         load_cref;
  reg [5:0]   load_count;
  reg [6:0]   load_in_base;
  reg [6:0]   load_out_base;
  reg         load_out_en;
  reg [3:0]   load_tag;
  reg [127:0] load_first;
  reg [63:0]  carry;
  reg         cref_ready;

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

  always @(posedge engine_clk) begin
    case (d2_kind)
      K_GRAM: round_shift <= 2'd3;
      K_RHS: round_shift <= 2'd2;
      K_CHAIN: round_shift <= 2'd1;
      K_SUB: round_shift <= 2'd1;
      default: round_shift <= 2'd0;
    endcase
  end

  wire [31:0] result [0:LANES-1];

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_result
      assign result[lane] = {round16(lane_acc_q[40*lane +: 40], round_shift), round16(lane_acc_i[40*lane +: 40], round_shift)};
    end
  endgenerate

  // The t of a substitution step replaces z or u in the antenna state, and
  // the step's multiplication then replaces t.
  wire capture_state = d3_valid && ((((d3_kind == K_RHS) || (d3_kind == K_SUB)) && d3_last) || (d3_kind == K_MULT));
  wire capture_pivot = d3_valid && (d3_kind == K_CHAIN) && d3_last && (d3_row == d3_col);
  wire capture_slot = d3_valid && (((d3_kind == K_CHAIN) && d3_last && (d3_row != d3_col)) || (d3_kind == K_SCALE));
  wire capture_gram = d3_valid && (d3_kind == K_GRAM) && d3_last;

  // B_h from the basis memory. Bin n of the hop is in the user's rows
  // 16h + 2n (columns 0..3) and 16h + 2n + 1 (columns 4..7). Each Gram
  // operation reaches the lanes with the row that it reads. A chain of row k
  // in 0..3 against columns 4..7 first reads the row of B[n][k] and keeps
  // that entry.
  wire gram_cross = gram_pass && !gram_row[2];
  wire gram_issue = (phase == P_GRAM);
  wire gram_half = gram_cross ? gram_second : gram_pass;

  reg [2:0]  gram_keep;
  reg [1:0]  gram_keep_entry [0:2];
  reg [31:0] gram_entry;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      gram_op <= 1'b0;
      gram_keep <= 3'd0;
    end else begin
      gram_op <= gram_issue && (!gram_cross || gram_second);
      gram_keep <= {gram_keep[1:0], gram_issue && gram_cross && !gram_second};
    end
  end

  always @(posedge engine_clk) begin
    gram_op_pass <= gram_pass;
    gram_op_row <= gram_row;
    gram_op_bin <= gram_bin;
    gram_keep_entry[0] <= gram_row[1:0];
    gram_keep_entry[1] <= gram_keep_entry[0];
    gram_keep_entry[2] <= gram_keep_entry[1];
    if (gram_keep[2]) begin
      gram_entry <= bas_rdata[32*gram_keep_entry[2] +: 32];
    end
  end

  // Every group's right-hand sides take B[n][col] for col 0..7 and n 0..7
  // in that order, so a prefetch of four entries reads ahead of them.
  localparam [4:0] RHS_GROUP_LAST = GROUP_FINAL[4:0];

  reg        rhs_reading;
  reg [2:0]  rhs_col;
  reg [2:0]  rhs_bin;
  reg [4:0]  rhs_group;
  reg [2:0]  rhs_tag;
  reg [1:0]  rhs_tag_entry [0:2];
  reg [31:0] rhs_entries [0:3];
  reg [1:0]  rhs_write;
  reg [1:0]  rhs_read;
  reg [2:0]  rhs_stored;

  wire [2:0] rhs_flight = {2'd0, rhs_tag[0]} + {2'd0, rhs_tag[1]} + {2'd0, rhs_tag[2]};
  wire       rhs_arrive = rhs_tag[2];
  wire       rhs_pop = op1_valid && (op1_kind == K_RHS);
  wire       rhs_issue = rhs_reading && (((rhs_stored + rhs_flight) - {2'd0, rhs_pop}) < 3'd4);
  wire [2:0] rhs_stored_next = (rhs_stored + {2'd0, rhs_arrive}) - {2'd0, rhs_pop};
  wire       rhs_start = gram_issue && gram_pass && (gram_row == 3'd7) && (gram_bin == 3'd7);

  always @(posedge engine_clk) begin
    if (!rst_n || (start && (phase == P_IDLE))) begin
      rhs_reading <= 1'b0;
      rhs_tag <= 3'd0;
      rhs_write <= 2'd0;
      rhs_read <= 2'd0;
      rhs_stored <= 3'd0;
    end else begin
      rhs_tag <= {rhs_tag[1:0], rhs_issue};
      if (rhs_start) begin
        rhs_reading <= 1'b1;
      end else if (rhs_issue && (rhs_bin == 3'd7) && (rhs_col == 3'd7) && (rhs_group == RHS_GROUP_LAST)) begin
        rhs_reading <= 1'b0;
      end
      if (rhs_arrive) begin
        rhs_write <= rhs_write + 2'd1;
      end
      if (rhs_pop) begin
        rhs_read <= rhs_read + 2'd1;
      end
      rhs_stored <= rhs_stored_next;
    end
  end

  always @(posedge engine_clk) begin
    if (rhs_start) begin
      rhs_col <= 3'd0;
      rhs_bin <= 3'd0;
      rhs_group <= 5'd0;
    end else if (rhs_issue) begin
      rhs_bin <= rhs_bin + 3'd1;
      if (rhs_bin == 3'd7) begin
        rhs_col <= rhs_col + 3'd1;
        if (rhs_col == 3'd7) begin
          rhs_group <= rhs_group + 5'd1;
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
  assign bas_addr = gram_issue ? {2'b00, hop, gram_bin, gram_half} : rhs_issue ? {2'b00, hop, rhs_bin, rhs_col[2]} : 8'd0;

  // Scoreboard. A value is waited for while its latest producer is at the
  // lanes or one stage back. Two stages back it returns in the cycle the
  // waiting operation would issue, which then takes it from the rounding.
  wire       state_op1 = op1_valid && ((((op1_kind == K_RHS) || (op1_kind == K_SUB)) && op1_last) || (op1_kind == K_MULT));
  wire       state_d1 = d1_valid && ((((d1_kind == K_RHS) || (d1_kind == K_SUB)) && d1_last) || (d1_kind == K_MULT));
  wire       state_d2 = d2_valid && ((((d2_kind == K_RHS) || (d2_kind == K_SUB)) && d2_last) || (d2_kind == K_MULT));
  wire [7:0] state_wait = (state_op1 ? (8'd1 << op1_col) : 8'd0) | (state_d1 ? (8'd1 << d1_col) : 8'd0);
  wire [7:0] state_soon = (state_d2 ? (8'd1 << d2_col) : 8'd0) & ~state_wait;
  wire [7:0] state_ready = ~state_wait;

  // The factor's positions are read from their registers, so a position is
  // waited for while its producer is anywhere before the capture.
  wire slot_op1 = op1_valid && (((op1_kind == K_CHAIN) && op1_last && (op1_row != op1_col)) || (op1_kind == K_SCALE));
  wire slot_d1 = d1_valid && (((d1_kind == K_CHAIN) && d1_last && (d1_row != d1_col)) || (d1_kind == K_SCALE));
  wire slot_d2 = d2_valid && (((d2_kind == K_CHAIN) && d2_last && (d2_row != d2_col)) || (d2_kind == K_SCALE));

  function slot_busy;
    input [4:0] position;
    begin
      slot_busy = (slot_op1 && (op1_dslot == position)) || (slot_d1 && (d1_dslot == position)) || (slot_d2 && (d2_dslot == position));
    end
  endfunction

  reg op0_ready;
  reg op0_forward;

  always @(*) begin
    op0_forward = 1'b0;
    case (op0_kind)
      K_MULT, K_SUB: begin
        op0_forward = state_soon[op0_index];
        op0_ready = state_ready[op0_index];
      end
      K_RHO: begin
        op0_forward = state_soon[op0_index];
        op0_ready = state_ready[op0_index] && cref_ready;
      end
      K_CHAIN: begin
        op0_ready = op0_scale || !(slot_busy(op0_aslot) || slot_busy(op0_bslot));
      end
      K_SCALE: begin
        op0_ready = !slot_busy(op0_aslot) && recip_valid[op0_col];
      end
      K_RHS: begin
        op0_ready = (rhs_stored_next != 3'd0);
      end
      default: begin
        op0_ready = 1'b1;
      end
    endcase
  end

  wire op0_take = op0_valid && op0_ready;
  wire op0_load = !op0_valid || op0_take;
  wire pipe_empty = !op0_valid && !op1_valid && !d1_valid && !d2_valid && !d3_valid && !d4_rho && !d5_rho;

  wire [2:0] gram_row_last = gram_pass ? 3'd7 : 3'd3;
  wire [2:0] chain_last = chol_col;
  wire [2:0] chol_term = chol_index - 3'd1;

  wire [5:0] block_word = block_of(block);
  wire [2:0] block_kind = block_word[5:3];
  wire [2:0] block_index = block_word[2:0];

  // Group 0's right-hand sides are made during the factorization, so its
  // program steps over them.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0] block_after_word = block_of(block + 6'd1);
  /* verilator lint_on UNUSEDSIGNAL */
  wire       block_after_skip = (group == 5'd0) && (block_after_word[5:3] == B_RHS);
  wire [5:0] block_next = block_after_skip ? block + 6'd2 : block + 6'd1;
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
    gen_pass = {1'b0, gram_op_pass};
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
        gen_first = (gram_op_bin == 3'd0);
        gen_last = (gram_op_bin == 3'd7);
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
            gen_aslot = slot_of(chol_col, chol_term);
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
            gen_aslot = gen_first ? slot_of(chol_row, chol_col) : slot_of(chol_row, chol_term);
            gen_bslot = slot_of(chol_col, chol_term);
            gen_dslot = slot_of(chol_row, chol_col);
          end
          C_RHS: begin
            gen_valid = 1'b1;
            gen_kind = K_RHS;
            gen_col = rhs_next;
            gen_index = chol_index;
            gen_first = (chol_index == 3'd0);
            gen_last = (chol_index == 3'd7);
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
      P_GROUP: begin
        gen_valid = !group_wait;
        gen_col = block_index;
        case (block_kind)
          B_RHS: begin
            gen_kind = K_RHS;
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
          default: begin
            gen_kind = K_RHO;
            gen_index = block_index;
            gen_last = 1'b1;
            block_end = 1'b1;
          end
        endcase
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
  wire last_rho_taken = op0_take && (op0_kind == K_RHO) && (op0_index == 3'd0);
  wire cref_start = gen_take && (phase == P_GROUP) && (block == BLOCK_CREF) && (block_op == 3'd0);

  // phase and counters
  always @(posedge engine_clk) begin
    if (!rst_n) begin
      phase <= P_IDLE;
      done <= 1'b0;
      group_wait <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        P_IDLE: begin
          if (start) begin
            phase <= P_GRAM;
            gram_pass <= 1'b0;
            gram_row <= 3'd0;
            gram_bin <= 3'd0;
            gram_second <= 1'b0;
          end
        end
        P_GRAM: begin
          if (gram_cross && !gram_second) begin
            gram_second <= 1'b1;
          end else begin
            gram_second <= 1'b0;
            gram_bin <= gram_bin + 3'd1;
            if (gram_bin == 3'd7) begin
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
                  chol_step <= (chol_col == 3'd7) ? C_RHS : C_COLUMN;
                  if (chol_col == 3'd0) begin
                    rhs_next <= 3'd0;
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
                  if (chol_row == 3'd7) begin
                    chol_step <= (chol_col == 3'd3) ? C_SCALE : C_RHS;
                    chol_row <= chol_col + 3'd1;
                  end else begin
                    chol_row <= chol_row + 3'd1;
                  end
                end else begin
                  chol_index <= chol_index + 3'd1;
                end
              end
            end
            C_RHS: begin
              if (gen_take) begin
                chol_index <= chol_index + 3'd1;
                if (chol_index == 3'd7) begin
                  rhs_next <= rhs_next + 3'd1;
                  if (chol_col != 3'd7) begin
                    chol_step <= C_SCALE;
                  end else if (rhs_next == 3'd7) begin
                    chol_step <= C_FINISH;
                  end
                end
              end
            end
            C_SCALE: begin
              if (gen_take) begin
                if (chol_row == 3'd7) begin
                  chol_step <= C_PIVOT;
                  chol_col <= chol_col + 3'd1;
                  chol_index <= 3'd0;
                end else begin
                  chol_row <= chol_row + 3'd1;
                end
              end
            end
            default: begin
              if (recip_valid[7] && pipe_empty) begin
                phase <= P_GROUP;
                group <= 5'd0;
                group_wait <= 1'b1;
                block <= BLOCK_FIRST_MULT;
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
          end else if (last_rho_taken) begin
            block <= 6'd0;
            block_op <= 3'd0;
            group <= group + 5'd1;
            if (group == GROUP_LAST) begin
              phase <= P_FLUSH;
            end else begin
              group_wait <= 1'b1;
            end
          end else if (gen_take && (block != BLOCK_LAST)) begin
            if (block_end) begin
              block <= block_next;
              block_op <= 3'd0;
            end else begin
              block_op <= block_op + 3'd1;
            end
          end
        end
        P_FLUSH: begin
          if (!load_busy && pipe_empty) begin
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
    end else if (last_rho_taken || start) begin
      last_generated <= 1'b0;
    end else if (gen_take && (phase == P_GROUP) && (block == BLOCK_LAST)) begin
      last_generated <= 1'b1;
    end
  end


  // hop context
  always @(posedge engine_clk) begin
    if (start && (phase == P_IDLE)) begin
      hop <= hop_index;
      ref_valid <= user_valid;
      eps <= cfg_eps;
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
      op1_valid <= op0_take;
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
      op1_index <= op0_index;
      op1_pass <= op0_pass;
      op1_conj <= op0_conj;
      op1_aslot <= op0_aslot;
      op1_bslot <= op0_bslot;
      op1_dslot <= op0_dslot;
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
      d4_rho <= d3_valid && (d3_kind == K_RHO);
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
  reg [31:0] recip_b;
  reg [31:0] state_index;

  // A chain starts from G << 14. On the pivot eps joins G[j][j], and below
  // it G[i][j] is conj(G[j][i]), which the lane forms with conj_b.
  wire [16:0] pivot_sum = {1'b0, diag[op1_col]} + {1'b0, eps};
  wire [15:0] pivot_value = (pivot_sum[16] || pivot_sum[15]) ? 16'h7FFF : pivot_sum[15:0];
  wire [31:0] chain_start = (op1_row == op1_col) ? {16'd0, pivot_value} : slot_a;

  always @(*) begin
    entry_b = rhs_entries[rhs_read];
    slot_a = slot[op1_aslot];
    slot_b = slot[op1_bslot];
    slot_b_neg = {negate16(slot_b[31:16]), negate16(slot_b[15:0])};
    recip_b = {16'd0, recip[op1_col]};
    state_index = 32'd0;
    lane_valid = {LANES{1'b0}};
    lane_op = {(2*LANES){1'b0}};
    lane_a = {(32*LANES){1'b0}};
    lane_b = {(32*LANES){1'b0}};
    lane_conj = {LANES{1'b0}};
    if (op1_valid) begin
      for (l = 0; l < LANES; l = l + 1) begin
        state_index = op1_forward ? result[l] : state[l][32*op1_index +: 32];
        case (op1_kind)
          K_GRAM: begin
            if (l < 4) begin
              lane_valid[l] = 1'b1;
              lane_op[2*l +: 2] = op1_first ? OP_CLR : OP_MAC;
              lane_a[32*l +: 32] = bas_rdata[32*l +: 32];
              lane_b[32*l +: 32] = (op1_pass[0] && !op1_col[2]) ? gram_entry : bas_rdata[32*op1_col[1:0] +: 32];
              lane_conj[l] = 1'b1;
            end
          end
          K_CHAIN: begin
            if (l == 0) begin
              lane_valid[l] = 1'b1;
              lane_op[2*l +: 2] = op1_first ? OP_CLR : OP_MAC;
              lane_a[32*l +: 32] = op1_scale ? SCALE_14 : slot_a;
              lane_b[32*l +: 32] = op1_scale ? chain_start : slot_b_neg;
              lane_conj[l] = 1'b1;
            end
          end
          K_SCALE: begin
            if (l == 0) begin
              lane_valid[l] = 1'b1;
              lane_op[2*l +: 2] = OP_CLR;
              lane_a[32*l +: 32] = slot[op1_aslot];
              lane_b[32*l +: 32] = recip_b;
            end
          end
          K_RHS: begin
            lane_valid[l] = 1'b1;
            lane_op[2*l +: 2] = op1_first ? OP_CLR : OP_MAC;
            lane_a[32*l +: 32] = widen(sample[l][24*op1_index +: 24]);
            lane_b[32*l +: 32] = entry_b;
            lane_conj[l] = 1'b1;
          end
          K_MULT: begin
            lane_valid[l] = 1'b1;
            lane_op[2*l +: 2] = OP_CLR;
            lane_a[32*l +: 32] = state_index;
            lane_b[32*l +: 32] = recip_b;
          end
          K_SUB: begin
            lane_valid[l] = 1'b1;
            lane_op[2*l +: 2] = op1_first ? OP_CLR : OP_MAC;
            lane_a[32*l +: 32] = state_index;
            lane_b[32*l +: 32] = op1_scale ? SCALE_14 : slot_b_neg;
            lane_conj[l] = op1_conj && !op1_scale;
          end
          default: begin
            lane_valid[l] = 1'b1;
            lane_op[2*l +: 2] = OP_CLR;
            lane_a[32*l +: 32] = state_index;
            lane_b[32*l +: 32] = widen(sample[l][24*op1_index +: 24]);
            lane_conj[l] = 1'b1;
          end
        endcase
      end
    end
  end

  // lane results into the antenna state
  always @(posedge antenna_clk) begin
    for (m = 0; m < LANES; m = m + 1) begin
      for (field = 0; field < 8; field = field + 1) begin
        if (capture_state && (d3_col == field[2:0])) begin
          state[m][32*field +: 32] <= result[m];
        end
      end
    end
  end

  // Gram entries and the factor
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
        if (capture_gram && (d3_col == COL) && (d3_pass == PASS)) begin
          slot[position] <= result[ROW % 4];
        end else if (capture_slot && (d3_dslot == INDEX)) begin
          slot[position] <= result[0];
        end
      end
    end

    for (position = 0; position < 8; position = position + 1) begin : g_diag
      localparam integer PASS_VALUE = position / 4;
      localparam [2:0] COL = position;
      localparam [1:0] PASS = PASS_VALUE[1:0];

      always @(posedge factor_clk) begin
        if (capture_gram && (d3_col == COL) && (d3_pass == PASS)) begin
          diag[position] <= result[position % 4][15:0];
        end
      end
    end
  endgenerate

  // pivot to the reciprocal square root, floored at 2^21
  wire [39:0] pivot_acc = lane_acc_i[39:0];
  wire        pivot_low = pivot_acc[39] || (pivot_acc[38:21] == 18'd0);

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      rsq_valid <= 1'b0;
      rsq_x <= 40'd0;
    end else begin
      rsq_valid <= capture_pivot;
      if (capture_pivot) begin
        rsq_x <= pivot_low ? 40'd2097152 : pivot_acc;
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
      if (start && (phase == P_IDLE)) begin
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

  // Correlation with the old reference. The sum is kept in two halves and
  // the low half's carry joins the high half one cycle later, because a
  // 40-bit carry chain does not fit the cycle after the tree.
  reg [20:0] rho_low_i;
  reg [20:0] rho_low_q;
  reg [19:0] rho_high_i;
  reg [19:0] rho_high_q;
  reg [19:0] rho_late_i;
  reg [19:0] rho_late_q;
  reg        rho_late;

  always @(posedge engine_clk) begin
    if (start && (phase == P_IDLE)) begin
      rho_low_i <= 21'd0;
      rho_low_q <= 21'd0;
      rho_high_i <= 20'd0;
      rho_high_q <= 20'd0;
      rho_late <= 1'b0;
    end else begin
      rho_late <= d5_rho;
      if (d5_rho) begin
        rho_low_i <= {1'b0, rho_low_i[19:0]} + {1'b0, tree_sum_i[19:0]};
        rho_low_q <= {1'b0, rho_low_q[19:0]} + {1'b0, tree_sum_q[19:0]};
      end else begin
        rho_low_i[20] <= 1'b0;
        rho_low_q[20] <= 1'b0;
      end
      rho_high_i <= rho_high_i + (rho_late ? rho_late_i : 20'd0) + {19'd0, rho_low_i[20]};
      rho_high_q <= rho_high_q + (rho_late ? rho_late_q : 20'd0) + {19'd0, rho_low_q[20]};
    end
  end

  // This register stays on the free clock, because the tree sum moves while
  // other engines use the tree and it loads every cycle.
  always @(posedge clk) begin
    rho_late_i <= tree_sum_i[39:20];
    rho_late_q <= tree_sum_q[39:20];
  end

  always @(*) begin
    rho_i = {rho_high_i, rho_low_i[19:0]};
    rho_q = {rho_high_q, rho_low_q[19:0]};
  end

  // Loader. A step moves every lane's sample buffer down by one antenna: the
  // buffer of lane 0 leaves for the reference rows and a new antenna, read
  // as two hop beats or as two reference rows, enters at the top lane.
  wire [5:0] read_step = {1'b0, load_count[5:1]};
  wire [6:0] read_antenna = load_in_base + {1'b0, read_step};
  wire       read_ok = load_busy && (load_count < READ_STEPS) && !read_antenna[6] && (!load_cref || ref_valid);
  wire [7:0] read_pair_row = 8'd160 + 8'd3 * {3'd0, read_antenna[5:1]} + {7'd0, read_antenna[0]} + {7'd0, load_count[0]};

  wire [5:0] move_step = (load_count - 6'd4) >> 1;
  wire       move_window = load_busy && (load_count >= 6'd4);
  wire       move_now = move_window && load_count[0];
  wire       in_odd = load_in_base[0] ^ move_step[0];
  wire [6:0] out_antenna = load_out_base + {1'b0, move_step};
  wire       write_ok = move_window && !load_cref && load_out_en && !out_antenna[6];
  wire [7:0] out_pair_row = 8'd160 + 8'd3 * {3'd0, out_antenna[5:1]};

  // Pending work is always over by the time the fit returns to P_IDLE. The
  // terms stay in the engine's enable so that the hold proof closes by
  // induction over a few cycles.
  assign engine_pending = op0_valid || op1_valid || d1_valid || d2_valid || d3_valid || d4_rho || d5_rho
    || gram_op || (gram_keep != 3'd0) || rhs_reading || (rhs_tag != 3'd0)
    || rsq_valid || rsq_wait || recip_stage
    || rho_late || rho_low_i[20] || rho_low_q[20]
    || load_busy || (load_tag != 4'd0) || hop_rd_en || cov_ce;

  // factor and antenna buffer gates
  wire factor_enable = capture_gram || capture_slot;
  wire antenna_enable = capture_state || move_window || (op1_valid && (op1_kind == K_RHO));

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

  wire [127:0] arrived = load_cref ? cov_rdata : {32'd0, hop_rd_data};
  wire [127:0] arrived_masked = load_tag[3] ? arrived : 128'd0;

  reg [191:0] entering;

  always @(*) begin
    if (!load_cref) begin
      entering = {arrived_masked[95:0], load_first[95:0]};
    end else if (!in_odd) begin
      entering = {arrived_masked[63:0], load_first};
    end else begin
      entering = {arrived_masked, load_first[127:64]};
    end
  end

  wire load_start_hop = (start && (phase == P_IDLE)) || last_rho_taken;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_tag <= 4'd0;
      cref_ready <= 1'b0;
    end else begin
      load_tag <= {load_tag[2:0], read_ok};
      if (load_start_hop) begin
        load_busy <= 1'b1;
        load_cref <= 1'b0;
        load_count <= 6'd0;
        load_out_en <= !(start && (phase == P_IDLE));
        load_in_base <= (start && (phase == P_IDLE)) ? 7'd0 : ({2'd0, group} + 7'd1) * GROUP_STRIDE;
        load_out_base <= {2'd0, group} * GROUP_STRIDE;
      end else if (cref_start) begin
        load_busy <= 1'b1;
        load_cref <= 1'b1;
        load_count <= 6'd0;
        load_out_en <= 1'b0;
        load_in_base <= {2'd0, group} * GROUP_STRIDE;
        cref_ready <= 1'b0;
      end else if (load_busy) begin
        load_count <= load_count + 6'd1;
        if (load_count == LOAD_LAST) begin
          load_busy <= 1'b0;
          if (load_cref) begin
            cref_ready <= 1'b1;
          end
        end
      end
    end
  end

  always @(posedge antenna_clk) begin
    if (move_window && !load_count[0]) begin
      load_first <= arrived_masked;
    end
  end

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
      hop_rd_en <= read_ok && !load_cref;
      hop_rd_addr <= (read_ok && !load_cref) ? {read_antenna[5:0], load_count[0]} : 7'd0;
      cov_ce <= 1'b0;
      cov_we <= 1'b0;
      cov_addr <= 8'd0;
      cov_wdata <= 128'd0;
      if (read_ok && load_cref) begin
        cov_ce <= 1'b1;
        cov_addr <= read_pair_row;
      end else if (write_ok && !load_count[0]) begin
        cov_ce <= 1'b1;
        cov_we <= 1'b1;
        if (!out_antenna[0]) begin
          cov_addr <= out_pair_row;
          cov_wdata <= sample[0][127:0];
        end else begin
          cov_addr <= out_pair_row + 8'd2;
          cov_wdata <= sample[0][191:64];
        end
      end else if (write_ok && out_antenna[0]) begin
        cov_ce <= 1'b1;
        cov_we <= 1'b1;
        cov_addr <= out_pair_row + 8'd1;
        cov_wdata <= {sample[0][63:0], carry};
      end
    end
  end

  always @(posedge antenna_clk) begin
    if (write_ok && !load_count[0] && !out_antenna[0]) begin
      carry <= sample[0][191:128];
    end
  end

  // Sample buffers: loader moves, and cq written over the reference entry
  // that the same rho operation reads.
  wire [31:0] coefficient [0:LANES-1];

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_coefficient
      assign coefficient[lane] = op1_forward ? result[lane] : state[lane][32*op1_index +: 32];
    end
  endgenerate

  always @(posedge antenna_clk) begin
    for (n = 0; n < LANES; n = n + 1) begin
      if (move_now) begin
        if (n == LANES - 1) begin
          sample[n] <= entering;
        end else begin
          sample[n] <= sample[n + 1];
        end
      end else if (op1_valid && (op1_kind == K_RHO)) begin
        for (field = 0; field < 8; field = field + 1) begin
          if (op1_index == field[2:0]) begin
            sample[n][24*field +: 24] <= {round12(coefficient[n][31:16]), round12(coefficient[n][15:0])};
          end
        end
      end
    end
  end

endmodule

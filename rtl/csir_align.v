// Aligns the hop to the user's prediction and writes the record. The phase
// p comes from rho on lane 0 and the reciprocal square root. The stitch then
// walks the antennas in pairs: the pair's cq is read from the reference rows,
// turned into c' = p * cq on the lanes and written back in place. A record
// row at the hop's bins is p * y with one lane per bin. Every other bin is
// the expansion B c', two basis rows of four columns on lanes 0..3 summed by
// the adder tree, so the basis memory streams one row a cycle. The next
// antenna's c' is made while the current antenna's rows run.
module csir_align #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                start,
  output reg                 done,
  output reg                 samples_done,
  input  wire [39:0]         rho_i,
  input  wire [39:0]         rho_q,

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
  output reg                 est_ce,
  output reg                 est_we,
  output reg  [7:0]          est_addr,
  output wire [191:0]        est_wdata,
  input  wire [191:0]        est_rdata,
  input  wire                est_grant,
  output reg                 cov_ce,
  output reg                 cov_we,
  output reg  [7:0]          cov_addr,
  output wire [127:0]        cov_wdata,
  input  wire [127:0]        cov_rdata,
  output wire                bas_ce,
  output wire                bas_we,
  output wire [7:0]          bas_addr,
  output wire [127:0]        bas_wdata,
  input  wire [127:0]        bas_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam integer PASSES = (8 + LANES - 1) / LANES;
  localparam integer CPRIME_STEPS = (8 + LANES - 1) / LANES;
  localparam integer PASS_FINAL = PASSES - 1;
  localparam integer CPRIME_FINAL = CPRIME_STEPS - 1;
  localparam [0:0] PASS_LAST = PASS_FINAL[0:0];
  localparam [1:0] CPRIME_LAST = CPRIME_FINAL[1:0];

  // operation kinds
  localparam [2:0] K_SQUARE = 3'd1;
  localparam [2:0] K_PHASE = 3'd2;
  localparam [2:0] K_CPRIME = 3'd3;
  localparam [2:0] K_EXPAND = 3'd4;
  localparam [2:0] K_HOP = 3'd5;

  // lane commands
  localparam [1:0] OP_MAC = 2'd0;
  localparam [1:0] OP_CLR = 2'd1;

  // phases
  localparam [3:0] A_IDLE = 4'd0;
  localparam [3:0] A_NORM = 4'd1;
  localparam [3:0] A_SHIFT = 4'd2;
  localparam [3:0] A_SCALE = 4'd3;
  localparam [3:0] A_SQUARE = 4'd4;
  localparam [3:0] A_SQUARE_WAIT = 4'd5;
  localparam [3:0] A_RSQ_WAIT = 4'd6;
  localparam [3:0] A_PHASE = 4'd7;
  localparam [3:0] A_PHASE_WAIT = 4'd8;
  localparam [3:0] A_LOAD = 4'd9;
  localparam [3:0] A_FIRST_CPRIME = 4'd10;
  localparam [3:0] A_SETTLE = 4'd11;
  localparam [3:0] A_STITCH = 4'd12;
  localparam [3:0] A_FINISH = 4'd13;

  integer l;
  integer m;
  integer slot;
  integer bin;
  integer field;

  // unused shared outputs
  assign lane_preload_i = {(40*LANES){1'b0}};
  assign lane_preload_q = {(40*LANES){1'b0}};
  assign bas_we = 1'b0;
  assign bas_wdata = 128'd0;

  // c12 sample to c16
  function [31:0] widen;
    input [23:0] sample;
    begin
      widen = {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
    end
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  // sat12(rnd(value, shift)), shift 11 or 15
  function [11:0] round12;
    input [39:0] value;
    input        wide;
    reg [28:0] field;
    reg        half_bit;
    reg [29:0] sum;
    begin
      if (wide) begin
        field = {value[39], value[39], value[39], value[39], value[39:15]};
        half_bit = value[14];
      end else begin
        field = value[39:11];
        half_bit = value[10];
      end
      sum = {field[28], field} + {29'd0, half_bit};
      if (!sum[29] && (sum[28:11] != 18'd0)) begin
        round12 = 12'h7FF;
      end else if (sum[29] && ((sum[28:11] != 18'h3FFFF) || (sum[10:0] == 11'd0))) begin
        round12 = 12'h801;
      end else begin
        round12 = sum[11:0];
      end
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off UNUSEDSIGNAL */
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

  // hop context
  reg [3:0]  phase;
  reg [1:0]  hop;
  reg [39:0] rho_hold_i;
  reg [39:0] rho_hold_q;

  // phase from rho
  reg [39:0] magnitude;
  reg [4:0]  rho_shift;
  reg [15:0] rho16_i;
  reg [15:0] rho16_q;
  reg        phase_default;
  reg [15:0] root_m;
  reg [5:0]  root_shift;
  reg [39:0] phase_stage_i;
  reg [39:0] phase_stage_q;
  reg        phase_stage_valid;
  reg [31:0] p;

  wire [39:0] abs_i = rho_hold_i[39] ? (40'd0 - rho_hold_i) : rho_hold_i;
  wire [39:0] abs_q = rho_hold_q[39] ? (40'd0 - rho_hold_q) : rho_hold_q;

  // s_r = msb(max(|rho.I|, |rho.Q|)) - 14, at least 0, where the msb of the
  // larger magnitude is the msb of the two ORed
  reg [4:0] top_bit;
  /* verilator lint_off UNUSEDSIGNAL */
  integer   top_index;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(*) begin
    top_bit = 5'd0;
    top_index = 0;
    for (l = 15; l < 40; l = l + 1) begin
      if (magnitude[l]) begin
        top_index = l - 14;
      end
    end
    top_bit = top_index[4:0];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire [39:0] shifted_i = $signed(rho_hold_i) >>> rho_shift;
  wire [39:0] shifted_q = $signed(rho_hold_q) >>> rho_shift;
  /* verilator lint_on UNUSEDSIGNAL */

  // stitch counters. An expansion row takes 16 steps, bin then half.
  reg [4:0] pair;
  reg       odd;
  reg [1:0] row;
  reg [0:0] pass;
  reg [3:0] step;
  reg       cprime_section;
  reg [1:0] cprime_step;
  reg [3:0] wait_count;

  // operation in the generator
  reg       gen_valid;
  reg [2:0] gen_kind;
  reg [3:0] gen_index;
  reg       gen_row_done;
  reg       gen_antenna_first;
  reg       gen_samples_next;

  // Operation stages. The index is the expansion step, the c' step or the
  // hop row's pass. An expansion's basis row is read when the operation is
  // generated and reaches the lanes with it three stages later.
  reg       op0_valid;
  reg [2:0] op0_kind;
  reg [3:0] op0_index;
  reg       op0_row_done;
  reg       op0_antenna_first;
  reg       op0_samples_next;
  reg [5:0] op0_antenna;
  reg [1:0] op0_row;
  reg       op2_valid;
  reg [2:0] op2_kind;
  reg [3:0] op2_index;
  reg       op2_row_done;
  reg       op2_antenna_first;
  reg       op2_samples_next;
  reg [5:0] op2_antenna;
  reg [1:0] op2_row;
  reg       op1_valid;
  reg [2:0] op1_kind;
  reg [3:0] op1_index;
  reg       op1_row_done;
  reg [5:0] op1_antenna;
  reg [1:0] op1_row;

  // operations on their way back from the lanes and the tree
  reg       d1_valid;
  reg [2:0] d1_kind;
  reg [3:0] d1_index;
  reg       d1_row_done;
  reg [5:0] d1_antenna;
  reg [1:0] d1_row;
  reg       d2_valid;
  reg [2:0] d2_kind;
  reg [3:0] d2_index;
  reg       d2_row_done;
  reg [5:0] d2_antenna;
  reg [1:0] d2_row;
  reg       d3_valid;
  reg [2:0] d3_kind;
  reg [3:0] d3_index;
  reg       d3_row_done;
  reg [5:0] d3_antenna;
  reg [1:0] d3_row;
  reg       d4_valid;
  reg [2:0] d4_kind;
  reg [3:0] d4_index;
  reg       d4_row_done;
  reg [5:0] d4_antenna;
  reg [1:0] d4_row;
  reg       d5_valid;
  reg [2:0] d5_kind;
  reg [3:0] d5_index;
  reg       d5_row_done;
  reg [5:0] d5_antenna;
  reg [1:0] d5_row;

  // coefficient words of a pair, hop samples of an antenna, the record row
  reg [191:0] next_coef;
  reg [191:0] current;
  reg [191:0] samples;
  reg [191:0] record_row;

  // memory sequencers
  reg       coef_reading;
  reg       coef_count;
  reg [5:0] coef_antenna;
  reg [3:0] coef_tag;
  reg [3:0] coef_part;
  reg       coef_writing;
  reg [1:0] write_count;
  reg       samples_busy;
  reg       samples_count;
  reg [5:0] samples_antenna;
  reg [3:0] samples_tag;
  reg [3:0] samples_last;

  wire pipe_empty = !op0_valid && !op2_valid && !op1_valid && !d1_valid && !d2_valid && !d3_valid && !d4_valid && !d5_valid;
  wire hop_row = (row == hop);
  wire pass_end = (pass == PASS_LAST);
  wire row_end = hop_row ? pass_end : (step == 4'd15);

  // Clock gates. The engine clock runs from start to the cycle after done.
  // After a reset the operation stages, which have no reset, still shift for
  // eight cycles, so flush_count keeps the gate open until they hold the
  // idle operation. The front clock serves the hop context and the phase p,
  // which load only up to the end of the phase calculation.
  reg  [3:0] flush_count;
  wire       engine_clk;
  wire       front_clk;
  wire       engine_enable = start || (phase != A_IDLE) || done || (flush_count != 4'd0) || !rst_n;
  wire       front_enable = ((phase != A_IDLE) && (phase <= A_PHASE_WAIT)) || start || !rst_n;

  csir_clock_gate u_engine_gate (
    .CLK  (clk),
    .ENA  (engine_enable),
    .SE   (scan_en),
    .GCLK (engine_clk)
  );

  csir_clock_gate u_front_gate (
    .CLK  (clk),
    .ENA  (front_enable),
    .SE   (scan_en),
    .GCLK (front_clk)
  );

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      flush_count <= 4'd8;
    end else if (flush_count != 4'd0) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  // operation generator
  always @(*) begin
    gen_valid = 1'b0;
    gen_kind = K_EXPAND;
    gen_index = 4'd0;
    gen_row_done = 1'b0;
    gen_antenna_first = 1'b0;
    gen_samples_next = 1'b0;
    case (phase)
      A_SQUARE: begin
        gen_valid = 1'b1;
        gen_kind = K_SQUARE;
      end
      A_PHASE: begin
        gen_valid = 1'b1;
        gen_kind = K_PHASE;
      end
      A_FIRST_CPRIME: begin
        gen_valid = (wait_count == 4'd0);
        gen_kind = K_CPRIME;
        gen_index = {2'd0, cprime_step};
      end
      A_STITCH: begin
        gen_valid = 1'b1;
        if (cprime_section) begin
          gen_kind = K_CPRIME;
          gen_index = {2'd0, cprime_step};
        end else begin
          gen_kind = hop_row ? K_HOP : K_EXPAND;
          gen_index = hop_row ? {3'd0, pass} : step;
          gen_row_done = row_end;
          gen_antenna_first = (row == 2'd0) && (pass == 1'b0) && (step == 4'd0);
          gen_samples_next = hop_row && pass_end;
        end
      end
      default: begin
        gen_valid = 1'b0;
      end
    endcase
  end

  wire gen_take = gen_valid;
  wire antenna_start = op2_valid && op2_antenna_first;

  // basis row of an expansion step: bin 8 row + step[3:1], half step[0]
  wire expand_read = (phase == A_STITCH) && !cprime_section && !hop_row;

  assign bas_ce = expand_read;
  assign bas_addr = expand_read ? {2'b00, row, step} : 8'd0;

  // phase and counters
  always @(posedge engine_clk) begin
    if (!rst_n) begin
      phase <= A_IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        A_IDLE: begin
          if (start) begin
            phase <= A_NORM;
          end
        end
        A_NORM: begin
          phase <= A_SHIFT;
        end
        A_SHIFT: begin
          phase <= A_SCALE;
        end
        A_SCALE: begin
          phase <= A_SQUARE;
        end
        A_SQUARE: begin
          phase <= A_SQUARE_WAIT;
        end
        A_SQUARE_WAIT: begin
          if (d3_valid && (d3_kind == K_SQUARE)) begin
            phase <= A_RSQ_WAIT;
          end
        end
        A_RSQ_WAIT: begin
          if (rsq_out_valid) begin
            phase <= A_PHASE;
          end
        end
        A_PHASE: begin
          phase <= A_PHASE_WAIT;
        end
        A_PHASE_WAIT: begin
          if (phase_stage_valid) begin
            phase <= A_LOAD;
            wait_count <= 4'd8;
          end
        end
        A_LOAD: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            phase <= A_FIRST_CPRIME;
            cprime_step <= 2'd0;
            wait_count <= 4'd0;
          end
        end
        A_FIRST_CPRIME: begin
          cprime_step <= cprime_step + 2'd1;
          if (cprime_step == CPRIME_LAST) begin
            phase <= A_SETTLE;
            wait_count <= 4'd4;
          end
        end
        A_SETTLE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            phase <= A_STITCH;
            pair <= 5'd0;
            odd <= 1'b0;
            row <= 2'd0;
            pass <= 1'b0;
            step <= 4'd0;
            cprime_section <= 1'b0;
            cprime_step <= 2'd0;
          end
        end
        A_STITCH: begin
          if (cprime_section) begin
            cprime_step <= cprime_step + 2'd1;
            if (cprime_step == CPRIME_LAST) begin
              cprime_section <= 1'b0;
              cprime_step <= 2'd0;
            end
          end else begin
            if (hop_row) begin
              pass <= pass + 1'b1;
            end else begin
              step <= step + 4'd1;
            end
            if (row_end) begin
              pass <= 1'b0;
              step <= 4'd0;
              row <= row + 2'd1;
              if ((row == 2'd1) && !((pair == 5'd31) && odd)) begin
                cprime_section <= 1'b1;
              end
              if (row == 2'd3) begin
                odd <= !odd;
                if (odd) begin
                  pair <= pair + 5'd1;
                  if (pair == 5'd31) begin
                    phase <= A_FINISH;
                  end
                end
              end
            end
          end
        end
        A_FINISH: begin
          if (pipe_empty && !coef_reading && !coef_writing) begin
            phase <= A_IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= A_IDLE;
        end
      endcase
    end
  end

  // hop context and the phase p
  always @(posedge front_clk) begin
    if (start && (phase == A_IDLE)) begin
      hop <= hop_index;
      rho_hold_i <= rho_i;
      rho_hold_q <= rho_q;
    end
    if (phase == A_NORM) begin
      magnitude <= abs_i | abs_q;
    end
    if (phase == A_SHIFT) begin
      rho_shift <= top_bit;
    end
    if (phase == A_SCALE) begin
      rho16_i <= shifted_i[15:0];
      rho16_q <= shifted_q[15:0];
    end
  end

  // issue stages
  always @(posedge engine_clk) begin
    if (!rst_n) begin
      op0_valid <= 1'b0;
      op2_valid <= 1'b0;
      op1_valid <= 1'b0;
    end else begin
      op0_valid <= gen_take;
      op2_valid <= op0_valid;
      op1_valid <= op2_valid;
    end
  end

  always @(posedge engine_clk) begin
    op0_kind <= gen_kind;
    op0_index <= gen_index;
    op0_row_done <= gen_row_done;
    op0_antenna_first <= gen_antenna_first;
    op0_samples_next <= gen_samples_next;
    op0_antenna <= {pair, odd};
    op0_row <= row;
    op2_kind <= op0_kind;
    op2_index <= op0_index;
    op2_row_done <= op0_row_done;
    op2_antenna_first <= op0_antenna_first;
    op2_samples_next <= op0_samples_next;
    op2_antenna <= op0_antenna;
    op2_row <= op0_row;
    op1_kind <= op2_kind;
    op1_index <= op2_index;
    op1_row_done <= op2_row_done;
    op1_antenna <= op2_antenna;
    op1_row <= op2_row;
  end

  // return pipeline
  always @(posedge engine_clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
      d5_valid <= 1'b0;
    end else begin
      d1_valid <= op1_valid;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      d4_valid <= d3_valid && ((d3_kind == K_HOP) || (d3_kind == K_EXPAND));
      d5_valid <= d4_valid;
    end
  end

  always @(posedge engine_clk) begin
    d1_kind <= op1_kind;
    d1_index <= op1_index;
    d1_row_done <= op1_row_done;
    d1_antenna <= op1_antenna;
    d1_row <= op1_row;
    d2_kind <= d1_kind;
    d2_index <= d1_index;
    d2_row_done <= d1_row_done;
    d2_antenna <= d1_antenna;
    d2_row <= d1_row;
    d3_kind <= d2_kind;
    d3_index <= d2_index;
    d3_row_done <= d2_row_done;
    d3_antenna <= d2_antenna;
    d3_row <= d2_row;
    d4_kind <= d3_kind;
    d4_index <= d3_index;
    d4_row_done <= d3_row_done;
    d4_antenna <= d3_antenna;
    d4_row <= d3_row;
    d5_kind <= d4_kind;
    d5_index <= d4_index;
    d5_row_done <= d4_row_done;
    d5_antenna <= d4_antenna;
    d5_row <= d4_row;
  end

  // Lane commands. An expansion step puts the four columns of its basis row
  // on lanes 0..3 against c' of the same columns, and clears any further
  // lane, because the tree sums every lane.
  always @(*) begin
    lane_valid = {LANES{1'b0}};
    lane_op = {(2*LANES){1'b0}};
    lane_a = {(32*LANES){1'b0}};
    lane_b = {(32*LANES){1'b0}};
    lane_conj = {LANES{1'b0}};
    slot = 0;
    bin = 0;
    if (op1_valid) begin
      for (l = 0; l < LANES; l = l + 1) begin
        slot = {30'd0, op1_index[1:0]} * LANES + l;
        bin = {31'd0, op1_index[0]} * LANES + l;
        lane_valid[l] = (l == 0) || ((op1_kind != K_SQUARE) && (op1_kind != K_PHASE));
        lane_op[2*l +: 2] = OP_CLR;
        case (op1_kind)
          K_SQUARE: begin
            if (l == 0) begin
              lane_a[32*l +: 32] = {rho16_q, rho16_i};
              lane_b[32*l +: 32] = {rho16_q, rho16_i};
              lane_conj[l] = 1'b1;
            end
          end
          K_PHASE: begin
            if (l == 0) begin
              lane_a[32*l +: 32] = {16'd0, root_m};
              lane_b[32*l +: 32] = {rho16_q, rho16_i};
              lane_conj[l] = 1'b1;
            end
          end
          K_CPRIME: begin
            if (slot < 8) begin
              lane_a[32*l +: 32] = widen(next_coef[24*slot +: 24]);
              lane_b[32*l +: 32] = p;
            end
          end
          K_HOP: begin
            if (bin < 8) begin
              lane_a[32*l +: 32] = widen(samples[24*bin +: 24]);
              lane_b[32*l +: 32] = p;
            end
          end
          default: begin
            if (l < 4) begin
              lane_op[2*l +: 2] = op1_index[0] ? OP_MAC : OP_CLR;
              lane_a[32*l +: 32] = bas_rdata[32*l +: 32];
              lane_b[32*l +: 32] = widen(current[24*(4*op1_index[0] + l) +: 24]);
            end
          end
        endcase
      end
    end
  end

  // lane results of c' and the hop bins, rounded to c12
  wire [23:0] rounded [0:LANES-1];

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_round
      assign rounded[lane] = {round12(lane_acc_q[40*lane +: 40], 1'b1), round12(lane_acc_i[40*lane +: 40], 1'b1)};
    end
  endgenerate

  // Hop bins wait two cycles, so that they reach the record row in the same
  // stage as the expansion sums from the tree and never overtake them.
  reg [24*LANES-1:0] hop_late;
  reg [24*LANES-1:0] hop_ready;

  always @(posedge clk) begin
    for (m = 0; m < LANES; m = m + 1) begin
      hop_late[24*m +: 24] <= rounded[m];
    end
    hop_ready <= hop_late;
  end

  wire [23:0] expanded = {round12(tree_sum_q[39:0], 1'b0), round12(tree_sum_i[39:0], 1'b0)};
  wire        bin_done = d5_valid && (d5_kind == K_EXPAND) && d5_index[0];
  wire        hop_done = d5_valid && (d5_kind == K_HOP);
  wire        row_ready = (bin_done || hop_done) && d5_row_done;

  always @(posedge engine_clk) begin
    for (m = 0; m < 8; m = m + 1) begin
      if (bin_done && (d5_index[3:1] == m[2:0])) begin
        record_row[24*m +: 24] <= expanded;
      end
    end
    for (m = 0; m < LANES; m = m + 1) begin
      for (field = 0; field < 8; field = field + 1) begin
        if (hop_done && (({31'd0, d5_index[0]} * LANES + m) == field)) begin
          record_row[24*field +: 24] <= hop_ready[24*m +: 24];
        end
      end
    end
  end

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      est_ce <= 1'b0;
      est_we <= 1'b0;
      est_addr <= 8'd0;
    end else begin
      est_ce <= row_ready;
      est_we <= row_ready;
      est_addr <= row_ready ? {d5_antenna, d5_row} : 8'd0;
    end
  end

  // the finished row stays in record_row for the cycle of its write
  assign est_wdata = est_we ? record_row : 192'd0;

  // next antenna's cq as it arrives, then its c' in place
  wire capture_cprime = d3_valid && (d3_kind == K_CPRIME);

  always @(posedge engine_clk) begin
    for (m = 0; m < LANES; m = m + 1) begin
      for (field = 0; field < 8; field = field + 1) begin
        if (capture_cprime && (({30'd0, d3_index[1:0]} * LANES + m) == field)) begin
          next_coef[24*field +: 24] <= rounded[m];
        end
      end
    end
    if (coef_tag[3]) begin
      case ({coef_antenna[0], coef_part[3]})
        2'b00: next_coef[127:0] <= cov_rdata;
        2'b01: next_coef[191:128] <= cov_rdata[63:0];
        2'b10: next_coef[63:0] <= cov_rdata[127:64];
        default: next_coef[191:64] <= cov_rdata;
      endcase
    end
  end

  always @(posedge engine_clk) begin
    if (antenna_start) begin
      current <= next_coef;
    end
  end

  // P, then the reciprocal square root, then p
  wire [39:0] acc0_i = lane_acc_i[39:0];
  wire [39:0] acc0_q = lane_acc_q[39:0];

  always @(posedge front_clk) begin
    if (d3_valid && (d3_kind == K_SQUARE)) begin
      phase_default <= (rho_shift == 5'd0) && (acc0_i[31:16] == 16'd0);
    end
    if (rsq_out_valid && (phase == A_RSQ_WAIT)) begin
      root_m <= rsq_m;
      root_shift <= rsq_k - 6'd1;
    end
    if (d3_valid && (d3_kind == K_PHASE)) begin
      phase_stage_i <= $signed(acc0_i) >>> root_shift;
      phase_stage_q <= $signed(acc0_q) >>> root_shift;
    end
  end

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      phase_stage_valid <= 1'b0;
    end else begin
      phase_stage_valid <= d3_valid && (d3_kind == K_PHASE);
    end
  end

  always @(posedge front_clk) begin
    if (phase_stage_valid) begin
      p <= phase_default ? {16'd0, 16'h7FFF} : {finish16(phase_stage_q), finish16(phase_stage_i)};
    end
  end

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      rsq_valid <= 1'b0;
      rsq_x <= 40'd0;
    end else begin
      rsq_valid <= d3_valid && (d3_kind == K_SQUARE);
      rsq_x <= (d3_valid && (d3_kind == K_SQUARE)) ? {8'd0, acc0_i[31:0]} : 40'd0;
    end
  end

  // Coefficient sequencer. As an antenna starts, cq of the next antenna is
  // read from its two reference rows, of which row 161 + 3p holds the end of
  // the even antenna and the start of the odd one. Once the odd antenna's c'
  // is made, the pair's three rows are written from the even antenna's c' in
  // current and the odd one's in next_coef.
  wire       load_first = (phase == A_PHASE_WAIT) && phase_stage_valid;
  wire       coef_start = load_first || (antenna_start && (op2_antenna != 6'd63));
  wire       pair_write = capture_cprime && (d3_index[1:0] == CPRIME_LAST) && coef_antenna[0];
  wire [7:0] pair_base = 8'd160 + 8'd3 * {3'd0, coef_antenna[5:1]};
  wire [7:0] read_row = pair_base + {7'd0, coef_antenna[0]} + {7'd0, coef_count};
  wire [7:0] write_row = pair_base + {6'd0, write_count};

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      coef_reading <= 1'b0;
      coef_writing <= 1'b0;
      coef_tag <= 4'd0;
    end else begin
      coef_tag <= {coef_tag[2:0], coef_reading};
      if (coef_start) begin
        coef_reading <= 1'b1;
        coef_count <= 1'b0;
        coef_antenna <= load_first ? 6'd0 : op2_antenna + 6'd1;
      end else if (coef_reading) begin
        coef_count <= 1'b1;
        if (coef_count) begin
          coef_reading <= 1'b0;
        end
      end
      if (pair_write) begin
        coef_writing <= 1'b1;
        write_count <= 2'd0;
      end else if (coef_writing) begin
        write_count <= write_count + 2'd1;
        if (write_count == 2'd2) begin
          coef_writing <= 1'b0;
        end
      end
    end
  end

  always @(posedge engine_clk) begin
    coef_part <= {coef_part[2:0], coef_count};
  end

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      cov_ce <= 1'b0;
      cov_we <= 1'b0;
      cov_addr <= 8'd0;
    end else begin
      cov_ce <= coef_reading || coef_writing;
      cov_we <= coef_writing;
      cov_addr <= coef_writing ? write_row : coef_reading ? read_row : 8'd0;
    end
  end

  reg [1:0] write_part;

  always @(posedge engine_clk) begin
    write_part <= write_count;
  end

  reg [127:0] write_data;

  always @(*) begin
    case (write_part)
      2'd0: write_data = current[127:0];
      2'd1: write_data = {next_coef[63:0], current[191:128]};
      default: write_data = next_coef[191:64];
    endcase
  end

  assign cov_wdata = cov_we ? write_data : 128'd0;

  // Hop samples of the next antenna, read once its predecessor's hop row
  // has issued. The last antenna's arrival frees the ping-pong half.
  wire samples_start = load_first || (op2_valid && op2_samples_next && (op2_antenna != 6'd63));

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      samples_busy <= 1'b0;
      samples_tag <= 4'd0;
      samples_last <= 4'd0;
      samples_done <= 1'b0;
    end else begin
      samples_tag <= {samples_tag[2:0], samples_busy};
      samples_last <= {samples_last[2:0], samples_busy && samples_count && (samples_antenna == 6'd63)};
      samples_done <= samples_last[3];
      if (samples_start) begin
        samples_busy <= 1'b1;
        samples_count <= 1'b0;
        samples_antenna <= load_first ? 6'd0 : op2_antenna + 6'd1;
      end else if (samples_busy) begin
        samples_count <= 1'b1;
        if (samples_count) begin
          samples_busy <= 1'b0;
        end
      end
    end
  end

  reg [3:0] samples_half;

  always @(posedge engine_clk) begin
    samples_half <= {samples_half[2:0], samples_count};
    if (samples_tag[3]) begin
      if (samples_half[3]) begin
        samples[191:96] <= hop_rd_data;
      end else begin
        samples[95:0] <= hop_rd_data;
      end
    end
  end

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      hop_rd_en <= 1'b0;
      hop_rd_addr <= 7'd0;
    end else begin
      hop_rd_en <= samples_busy;
      hop_rd_addr <= samples_busy ? {samples_antenna, samples_count} : 7'd0;
    end
  end

endmodule

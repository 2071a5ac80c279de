// Aligns the hop to the user's prediction and writes the record, with the
// phase p that the fit found. The stitch walks the antennas in order: each
// antenna's cq is read from estimates row 4a + 3, where the fit left it, and
// turned into c' = p * cq on the lanes before the stitch writes that
// antenna's record rows. A record row at the hop's bins is p * y with one lane
// per bin. Every other bin is the expansion B c', two basis rows of four
// columns on lanes 0..3 summed by the adder tree, so the basis memory streams
// one row a cycle. On a hop index that the user has not measured, the rows of
// the indices measured before expand the reference cref instead, which comes
// from the covariance memory's reference rows. The next antenna's c' and cref
// are made while the current antenna's rows run. On a join hop a turn pass
// runs first: the run of measured indices above the hop is turned by w in its
// basis rows and in the covariance blocks that cross from the indices below,
// so the stitch reads the turned basis.
module csir_align #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                start,
  output reg                 done,
  output reg                 samples_done,
  input  wire [15:0]         p_i,
  input  wire [15:0]         p_q,
  input  wire                join_hop,
  input  wire [15:0]         join_w_i,
  input  wire [15:0]         join_w_q,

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
  output wire [40*LANES-1:0] lane_preload_i,
  output wire [40*LANES-1:0] lane_preload_q,
  input  wire [40*LANES-1:0] lane_acc_i,
  input  wire [40*LANES-1:0] lane_acc_q,
  input  wire [42:0]         tree_sum_i,
  input  wire [42:0]         tree_sum_q,

  // reciprocal square root
  output wire                rsq_valid,
  output wire [39:0]         rsq_x,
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
  output reg                 bas_ce,
  output reg                 bas_we,
  output reg  [7:0]          bas_addr,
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
  localparam [1:0] K_TURN = 2'd0;
  localparam [1:0] K_CPRIME = 2'd1;
  localparam [1:0] K_EXPAND = 2'd2;
  localparam [1:0] K_HOP = 2'd3;

  // lane commands
  localparam [1:0] OP_MAC = 2'd0;
  localparam [1:0] OP_CLR = 2'd1;

  // phases
  localparam [2:0] A_IDLE = 3'd0;
  localparam [2:0] A_LOAD = 3'd1;
  localparam [2:0] A_FIRST_CPRIME = 3'd2;
  localparam [2:0] A_SETTLE = 3'd3;
  localparam [2:0] A_STITCH = 3'd4;
  localparam [2:0] A_FINISH = 3'd5;
  localparam [2:0] A_TURN = 3'd6;
  localparam [2:0] A_TURN_DRAIN = 3'd7;

  integer l;
  integer m;
  integer slot;
  integer bin;
  integer field;

  // unused shared outputs
  assign lane_preload_i = {(40*LANES){1'b0}};
  assign lane_preload_q = {(40*LANES){1'b0}};
  assign rsq_valid = 1'b0;
  assign rsq_x = 40'd0;

  // c12 sample to c16
  function [31:0] widen;
    input [23:0] sample;
    begin
      widen = {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
    end
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  // sat12(rnd(value, 11))
  function [11:0] round12;
    input [39:0] value;
    reg [29:0] sum;
    begin
      sum = {value[39], value[39:11]} + {29'd0, value[10]};
      if (!sum[29] && (sum[28:11] != 18'd0)) begin
        round12 = 12'h7FF;
      end else if (sum[29] && ((sum[28:11] != 18'h3FFFF) || (sum[10:0] == 11'd0))) begin
        round12 = 12'h801;
      end else begin
        round12 = sum[11:0];
      end
    end
  endfunction

  // rnd(value, 15), which both saturations below take
  function [25:0] round15;
    input [39:0] value;
    begin
      round15 = {value[39], value[39:15]} + {25'd0, value[14]};
    end
  endfunction

  function [11:0] sat12;
    input [25:0] sum;
    begin
      if (!sum[25] && (sum[24:11] != 14'd0)) begin
        sat12 = 12'h7FF;
      end else if (sum[25] && ((sum[24:11] != 14'h3FFF) || (sum[10:0] == 11'd0))) begin
        sat12 = 12'h801;
      end else begin
        sat12 = sum[11:0];
      end
    end
  endfunction

  // sat16, or zero while enable is low
  function [15:0] sat16;
    input [25:0] sum;
    input        enable;
    begin
      if (!enable) begin
        sat16 = 16'd0;
      end else if (!sum[25] && (sum[24:15] != 10'd0)) begin
        sat16 = 16'h7FFF;
      end else if (sum[25] && ((sum[24:15] != 10'h3FF) || (sum[14:0] == 15'd0))) begin
        sat16 = 16'h8001;
      end else begin
        sat16 = sum[15:0];
      end
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // hop context
  reg [2:0]  phase;
  reg [1:0]  hop;
  reg [31:0] p;
  reg [31:0] p_hold;

  // Turn pass. The count gives each pair of rows four slots, basis reads in
  // slots 0 and 1 and covariance reads in 2 and 3. A row is written six
  // cycles after its read, in the other memory's read slots, so each 1RW
  // memory takes two reads and two writes every four cycles and the lanes
  // one row a cycle.
  reg [5:0] turn_count;
  reg       turn_basis_long;
  reg       turn_cov_long;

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
  reg [1:0] gen_kind;
  reg [3:0] gen_index;
  reg       gen_row_done;
  reg       gen_antenna_first;
  reg       gen_samples_next;

  // Operation stages. The index is the expansion step, the c' step or the
  // hop row's pass. An expansion's basis row is read when the operation is
  // generated and reaches the lanes with it three stages later.
  reg       op0_valid;
  reg [1:0] op0_kind;
  reg [3:0] op0_index;
  reg       op0_row_done;
  reg       op0_antenna_first;
  reg       op0_samples_next;
  reg [5:0] op0_antenna;
  reg [1:0] op0_row;
  reg       op2_valid;
  reg [1:0] op2_kind;
  reg [3:0] op2_index;
  reg       op2_row_done;
  reg       op2_antenna_first;
  reg       op2_samples_next;
  reg [5:0] op2_antenna;
  reg [1:0] op2_row;
  reg       op1_valid;
  reg [1:0] op1_kind;
  reg [3:0] op1_index;
  reg       op1_row_done;
  reg [5:0] op1_antenna;
  reg [1:0] op1_row;

  // operations on their way back from the lanes and the tree
  reg       d1_valid;
  reg [1:0] d1_kind;
  reg [3:0] d1_index;
  reg       d1_row_done;
  reg [5:0] d1_antenna;
  reg [1:0] d1_row;
  reg       d2_valid;
  reg [1:0] d2_kind;
  reg [3:0] d2_index;
  reg       d2_row_done;
  reg [5:0] d2_antenna;
  reg [1:0] d2_row;
  reg       d3_valid;
  reg [1:0] d3_kind;
  reg [3:0] d3_index;
  reg       d3_row_done;
  reg [5:0] d3_antenna;
  reg [1:0] d3_row;
  reg       d4_valid;
  reg [1:0] d4_kind;
  reg [3:0] d4_index;
  reg       d4_row_done;
  reg [5:0] d4_antenna;
  reg [1:0] d4_row;
  reg       d5_valid;
  reg [1:0] d5_kind;
  reg [3:0] d5_index;
  reg       d5_row_done;
  reg [5:0] d5_antenna;
  reg [1:0] d5_row;

  // coefficients and references of the next and the current antenna, hop
  // samples of an antenna, the record row
  reg [191:0] next_coef;
  reg [191:0] current;
  reg [191:0] ref_next;
  reg [191:0] ref_current;
  reg [191:0] samples;
  reg [191:0] record_row;

  // record rows expanded from the reference
  reg [3:0] ref_rows;

  // memory sequencers
  reg       coef_reading;
  reg [5:0] coef_antenna;
  reg [3:0] coef_tag;
  reg       samples_busy;
  reg       samples_count;
  reg [5:0] samples_antenna;
  reg [3:0] samples_tag;
  reg [3:0] samples_last;
  reg       ref_reading;
  reg       ref_second;
  reg [5:0] ref_antenna;
  reg [2:0] ref_tag;
  reg [2:0] ref_tag_second;

  wire pipe_empty = !op0_valid && !op2_valid && !op1_valid && !d1_valid && !d2_valid && !d3_valid && !d4_valid && !d5_valid;

  // Turned rows. The run starts at index h + 1 and holds one or two indices,
  // basis rows 16 (h + 1) onwards. For h = 1 its crossing blocks are (0, 2)
  // and, with index 3 in the run, (0, 3). For h = 2 they are (1, 3) and,
  // with index 0 measured, (0, 3) ahead of it.
  wire [4:0] turn_item = {turn_count[5:2], turn_count[0]};
  wire       turn_cov_slot = turn_count[1];
  wire       turn_read = (phase == A_TURN) && (!turn_item[4] || (turn_cov_slot ? turn_cov_long : turn_basis_long));
  wire [3:0] turn_block = hop[1] ? ((turn_cov_long && !turn_item[4]) ? 4'd3 : 4'd6) : {3'b001, turn_item[4]};
  wire [7:0] turn_addr = turn_cov_slot ? {turn_block, turn_item[3:0]} : {3'b001, hop[1] | turn_item[4], turn_item[3:0]};
  wire       turn_bas_read = turn_read && !turn_cov_slot;
  wire       turn_cov_read = turn_read && turn_cov_slot;
  wire       turn_write = d3_valid && (d3_kind == K_TURN);
  wire       turn_bas_write = turn_write && !d3_index[0];
  wire       turn_cov_write = turn_write && d3_index[0];
  wire       turn_last = (turn_count == ((turn_basis_long || turn_cov_long) ? 6'd63 : 6'd31));
  wire       turn_finish = (phase == A_TURN_DRAIN) && pipe_empty;

  wire hop_row = (row == hop);
  wire pass_end = (pass == PASS_LAST);
  wire row_end = hop_row ? pass_end : (step == 4'd15);

  // Clock gates. The engine clock runs from start to the cycle after done.
  // After a reset the operation stages, which have no reset, still shift for
  // eight cycles, so flush_count keeps the gate open until they hold the
  // idle operation. The front clock serves the hop context and p, which load
  // only at start and at the end of a turn pass.
  reg  [3:0] flush_count;
  wire       engine_clk;
  wire       front_clk;
  wire       engine_enable = start || (phase != A_IDLE) || done || (flush_count != 4'd0) || !rst_n;
  wire       front_enable = start || turn_finish;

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
      A_TURN: begin
        gen_valid = turn_read;
        gen_kind = K_TURN;
        gen_index = {3'd0, turn_count[1]};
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

  // Reference rows. Antennas 2p and 2p + 1 share rows 160 + 3p to 162 + 3p,
  // so antenna a reads rows 160 + 3 (a >> 1) + (a & 1) and the one after.
  wire [7:0] ref_row = 8'd160 + 8'd3 * {3'd0, ref_antenna[5:1]} + {7'd0, ref_antenna[0]} + {7'd0, ref_second};

  // basis row of an expansion step: bin 8 row + step[3:1], half step[0]
  wire expand_read = (phase == A_STITCH) && !cprime_section && !hop_row;

  always @(*) begin
    bas_ce = expand_read || turn_bas_read || turn_bas_write;
    bas_we = turn_bas_write;
    bas_addr = 8'd0;
    if (expand_read) begin
      bas_addr = {2'b00, row, step};
    end else if (turn_bas_read) begin
      bas_addr = turn_addr;
    end else if (turn_bas_write) begin
      bas_addr = {d3_antenna, d3_row};
    end
    cov_ce = turn_cov_read || turn_cov_write || ref_reading;
    cov_we = turn_cov_write;
    cov_addr = 8'd0;
    if (turn_cov_read) begin
      cov_addr = turn_addr;
    end else if (turn_cov_write) begin
      cov_addr = {d3_antenna, d3_row};
    end else if (ref_reading) begin
      cov_addr = ref_row;
    end
  end

  // lane results rounded by 15 places, for c', the hop bins and turned entries
  wire [25:0] lane_round_i [0:LANES-1];
  wire [25:0] lane_round_q [0:LANES-1];

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane_round
      assign lane_round_i[lane] = round15(lane_acc_i[40*lane +: 40]);
      assign lane_round_q[lane] = round15(lane_acc_q[40*lane +: 40]);
    end
  endgenerate

  // turned entries from lanes 0..3, zero outside their writes
  genvar entry;

  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_turned
      assign bas_wdata[32*entry +: 32] = {sat16(lane_round_q[entry], turn_bas_write),
                                          sat16(lane_round_i[entry], turn_bas_write)};
      assign cov_wdata[32*entry +: 32] = {sat16(lane_round_q[entry], turn_cov_write),
                                          sat16(lane_round_i[entry], turn_cov_write)};
    end
  endgenerate

  // a join hop between two measured indices
  wire turn_start = join_hop && (((hop_index == 2'd1) && user_seen[0] && user_seen[2] && !user_seen[1])
                                 || ((hop_index == 2'd2) && user_seen[1] && user_seen[3] && !user_seen[2]));

  // a hop on an index that the user has not measured expands the measured
  // ones from the reference
  wire [3:0] ref_start_rows = (user_valid && !user_seen[hop_index]) ? user_seen : 4'd0;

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
            phase <= turn_start ? A_TURN : A_LOAD;
            wait_count <= 4'd8;
            turn_count <= 6'd0;
          end
        end
        A_TURN: begin
          turn_count <= turn_count + 6'd1;
          if (turn_last) begin
            phase <= A_TURN_DRAIN;
          end
        end
        A_TURN_DRAIN: begin
          if (pipe_empty) begin
            phase <= A_FIRST_CPRIME;
            cprime_step <= 2'd0;
            wait_count <= 4'd0;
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
          if (pipe_empty && !coef_reading && !ref_reading && (ref_tag == 3'd0)) begin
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

  // Hop context. Through a turn pass p holds w, which the lanes take from
  // there, and gets the hop's phase back at its end.
  always @(posedge front_clk) begin
    if (start && (phase == A_IDLE)) begin
      hop <= hop_index;
      p <= turn_start ? {join_w_q, join_w_i} : {p_q, p_i};
      p_hold <= {p_q, p_i};
      turn_basis_long <= (hop_index == 2'd1) && user_seen[3];
      turn_cov_long <= (hop_index == 2'd1) ? user_seen[3] : user_seen[0];
      ref_rows <= ref_start_rows;
    end else if (turn_finish) begin
      p <= p_hold;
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
    op0_antenna <= (phase == A_TURN) ? turn_addr[7:2] : {pair, odd};
    op0_row <= (phase == A_TURN) ? turn_addr[1:0] : row;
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
  // on lanes 0..3 against c' or cref of the same columns, and clears any
  // further lane, because the tree sums every lane. A turned row takes w
  // times its four basis entries, or conj(w) times its four covariance
  // entries.
  wire [191:0] expand_coef = ref_rows[op1_row] ? ref_current : current;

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
        lane_valid[l] = 1'b1;
        lane_op[2*l +: 2] = OP_CLR;
        case (op1_kind)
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
          K_TURN: begin
            if (l < 4) begin
              lane_a[32*l +: 32] = op1_index[0] ? cov_rdata[32*l +: 32] : bas_rdata[32*l +: 32];
              lane_b[32*l +: 32] = p;
              lane_conj[l] = op1_index[0];
            end
          end
          default: begin
            if (l < 4) begin
              lane_op[2*l +: 2] = op1_index[0] ? OP_MAC : OP_CLR;
              lane_a[32*l +: 32] = bas_rdata[32*l +: 32];
              lane_b[32*l +: 32] = widen(expand_coef[24*(4*op1_index[0] + l) +: 24]);
            end
          end
        endcase
      end
    end
  end

  // lane results of c' and the hop bins, rounded to c12
  wire [23:0] rounded [0:LANES-1];

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_round
      assign rounded[lane] = {sat12(lane_round_q[lane]), sat12(lane_round_i[lane])};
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

  wire [23:0] expanded = {round12(tree_sum_q[39:0]), round12(tree_sum_i[39:0])};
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

  // A coefficient read waits for a cycle without a record write, since the
  // two share the port.
  wire coef_issue = coef_reading && !row_ready;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      est_ce <= 1'b0;
      est_we <= 1'b0;
      est_addr <= 8'd0;
    end else begin
      est_ce <= row_ready || coef_issue;
      est_we <= row_ready;
      est_addr <= row_ready ? {d5_antenna, d5_row} : (coef_issue ? {coef_antenna, 2'd3} : 8'd0);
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
      next_coef <= est_rdata;
    end
  end

  always @(posedge engine_clk) begin
    if (antenna_start) begin
      current <= next_coef;
      ref_current <= ref_next;
    end
  end

  // Coefficient sequencer. As an antenna starts, cq of the next antenna is
  // read from its estimates row, which holds the eight coefficients packed
  // as a record row's samples.
  wire load_first = start && (phase == A_IDLE);
  wire coef_start = load_first || (antenna_start && (op2_antenna != 6'd63));

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      coef_reading <= 1'b0;
      coef_tag <= 4'd0;
    end else begin
      coef_tag <= {coef_tag[2:0], coef_issue};
      if (coef_start) begin
        coef_reading <= 1'b1;
        coef_antenna <= load_first ? 6'd0 : op2_antenna + 6'd1;
      end else if (coef_issue) begin
        coef_reading <= 1'b0;
      end
    end
  end

  // Reference sequencer. On a hop index that the user has not measured, the
  // next antenna's cref is read as an antenna starts, like its cq. A join hop
  // reads the first antenna's after its turn pass, which holds the
  // covariance port until then.
  wire       ref_start = (load_first && !turn_start && (ref_start_rows != 4'd0))
                         || ((turn_finish || (antenna_start && (op2_antenna != 6'd63))) && (ref_rows != 4'd0));

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      ref_reading <= 1'b0;
      ref_tag <= 3'd0;
    end else begin
      ref_tag <= {ref_tag[1:0], ref_reading};
      if (ref_start) begin
        ref_reading <= 1'b1;
      end else if (ref_second) begin
        ref_reading <= 1'b0;
      end
    end
  end

  always @(posedge engine_clk) begin
    ref_tag_second <= {ref_tag_second[1:0], ref_second};
    if (ref_start) begin
      ref_second <= 1'b0;
      ref_antenna <= (load_first || turn_finish) ? 6'd0 : op2_antenna + 6'd1;
    end else if (ref_reading) begin
      ref_second <= 1'b1;
    end
  end

  // An even antenna's cref is the first row and the low half of the second,
  // an odd one's the high half of the first and the second row.
  always @(posedge engine_clk) begin
    if (ref_tag[2]) begin
      if (!ref_antenna[0] && !ref_tag_second[2]) begin
        ref_next[127:0] <= cov_rdata;
      end
      if (!ref_antenna[0] && ref_tag_second[2]) begin
        ref_next[191:128] <= cov_rdata[63:0];
      end
      if (ref_antenna[0] && !ref_tag_second[2]) begin
        ref_next[63:0] <= cov_rdata[127:64];
      end
      if (ref_antenna[0] && ref_tag_second[2]) begin
        ref_next[191:64] <= cov_rdata;
      end
    end
  end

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

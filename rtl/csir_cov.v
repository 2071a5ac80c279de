// Covariance phase of a hop: bin powers, the block exponent and the update of
// every stored entry of R. We run 64-antenna passes over the record, one
// estimates row per antenna, and each lane sums one entry of S. One record
// column held in a buffer meets the rows of a later bin block, and a diagonal
// block takes its upper triangle from one row per antenna and writes the
// lower half as the conjugate. Each finished pass is rounded one entry per
// cycle, gathered into covariance rows and written back by a
// read-modify-write pipeline that takes a new row every four cycles.
module csir_cov #(
  parameter LANES = 4
) (
  // Every engine has the same ports, so some inputs go unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                start,
  output reg                 done,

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

  // results for the user state, valid from done until the next start
  output reg  [3:0]          new_exp,
  output reg  [15:0]         new_max_diag,

  // lanes
  output wire [LANES-1:0]    lane_valid,
  output wire [2*LANES-1:0]  lane_op,
  output wire [32*LANES-1:0] lane_a,
  output wire [32*LANES-1:0] lane_b,
  output wire [LANES-1:0]    lane_conj,
  output wire [40*LANES-1:0] lane_preload_i,
  output wire [40*LANES-1:0] lane_preload_q,
  input  wire [40*LANES-1:0] lane_acc_i,
  input  wire [40*LANES-1:0] lane_acc_q,
  input  wire [42:0]         tree_sum_i,
  input  wire [42:0]         tree_sum_q,

  // rsqrt, unused here
  output wire                rsq_valid,
  output wire [39:0]         rsq_x,
  input  wire                rsq_out_valid,
  input  wire [15:0]         rsq_m,
  input  wire [5:0]          rsq_k,
  input  wire                rsq_zero,

  // memories
  output wire                hop_rd_en,
  output wire [6:0]          hop_rd_addr,
  input  wire [95:0]         hop_rd_data,
  output wire                est_ce,
  output wire                est_we,
  output wire [7:0]          est_addr,
  output wire [191:0]        est_wdata,
  input  wire [191:0]        est_rdata,
  input  wire                est_grant,
  output wire                cov_ce,
  output wire                cov_we,
  output wire [7:0]          cov_addr,
  output wire [127:0]        cov_wdata,
  input  wire [127:0]        cov_rdata,
  output wire                bas_ce,
  output wire                bas_we,
  output wire [7:0]          bas_addr,
  output wire [127:0]        bas_wdata,
  input  wire [127:0]        bas_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam CHUNKS = (LANES >= 8) ? 1 : 2;
  localparam DIAG_PASSES = (36 + LANES - 1) / LANES;
  localparam MEM_LATENCY = 3;
  localparam LANE_LATENCY = 3;
  localparam RMW_SPAN = MEM_LATENCY + 7;
  localparam integer LAST_CHUNK_INT = CHUNKS - 1;
  localparam integer LAST_DIAG_INT = DIAG_PASSES - 1;
  localparam integer STEP_BOTH_INT = 2 * LANES;
  localparam [0:0] LAST_CHUNK = LAST_CHUNK_INT[0:0];
  localparam [3:0] DIAG_COUNT = DIAG_PASSES[3:0];
  localparam [3:0] LAST_DIAG = LAST_DIAG_INT[3:0];
  localparam [6:0] LANE_COUNT = LANES[6:0];
  localparam [4:0] STEP_LANES = LANES[4:0];
  localparam [4:0] STEP_BOTH = STEP_BOTH_INT[4:0];

  localparam [1:0] KIND_POWER = 2'd0;
  localparam [1:0] KIND_DIAG = 2'd1;
  localparam [1:0] KIND_SWEEP = 2'd2;
  localparam [1:0] KIND_SKIP = 2'd3;

  localparam [1:0] STAGE_POWER = 2'd0;
  localparam [1:0] STAGE_SWEEP = 2'd1;
  localparam [1:0] STAGE_LEAD = 2'd2;
  localparam [1:0] STAGE_DIAG = 2'd3;

  localparam [1:0] OP_MAC = 2'd0;
  localparam [1:0] OP_CLR = 2'd1;

  integer k;
  integer field;

  // unused shared ports
  assign lane_preload_i = {(40*LANES){1'b0}};
  assign lane_preload_q = {(40*LANES){1'b0}};
  assign rsq_valid = 1'b0;
  assign rsq_x = 40'd0;
  assign hop_rd_en = 1'b0;
  assign hop_rd_addr = 7'd0;
  assign bas_ce = 1'b0;
  assign bas_we = 1'b0;
  assign bas_addr = 8'd0;
  assign bas_wdata = 128'd0;

  // storage block of the bin-block pair (low, high), low <= high
  function [3:0] block_of;
    input [1:0] low;
    input [1:0] high;
    begin
      case (low)
        2'd0: block_of = {2'b00, high};
        2'd1: block_of = 4'd3 + {2'b00, high};
        2'd2: block_of = 4'd5 + {2'b00, high};
        default: block_of = 4'd9;
      endcase
    end
  endfunction

  // entry 0..35 of the row-major upper triangle of a block, as {i, j}
  function [5:0] upper_pair;
    input [5:0] entry;
    begin
      case (entry)
        6'd0: upper_pair = {3'd0, 3'd0};
        6'd1: upper_pair = {3'd0, 3'd1};
        6'd2: upper_pair = {3'd0, 3'd2};
        6'd3: upper_pair = {3'd0, 3'd3};
        6'd4: upper_pair = {3'd0, 3'd4};
        6'd5: upper_pair = {3'd0, 3'd5};
        6'd6: upper_pair = {3'd0, 3'd6};
        6'd7: upper_pair = {3'd0, 3'd7};
        6'd8: upper_pair = {3'd1, 3'd1};
        6'd9: upper_pair = {3'd1, 3'd2};
        6'd10: upper_pair = {3'd1, 3'd3};
        6'd11: upper_pair = {3'd1, 3'd4};
        6'd12: upper_pair = {3'd1, 3'd5};
        6'd13: upper_pair = {3'd1, 3'd6};
        6'd14: upper_pair = {3'd1, 3'd7};
        6'd15: upper_pair = {3'd2, 3'd2};
        6'd16: upper_pair = {3'd2, 3'd3};
        6'd17: upper_pair = {3'd2, 3'd4};
        6'd18: upper_pair = {3'd2, 3'd5};
        6'd19: upper_pair = {3'd2, 3'd6};
        6'd20: upper_pair = {3'd2, 3'd7};
        6'd21: upper_pair = {3'd3, 3'd3};
        6'd22: upper_pair = {3'd3, 3'd4};
        6'd23: upper_pair = {3'd3, 3'd5};
        6'd24: upper_pair = {3'd3, 3'd6};
        6'd25: upper_pair = {3'd3, 3'd7};
        6'd26: upper_pair = {3'd4, 3'd4};
        6'd27: upper_pair = {3'd4, 3'd5};
        6'd28: upper_pair = {3'd4, 3'd6};
        6'd29: upper_pair = {3'd4, 3'd7};
        6'd30: upper_pair = {3'd5, 3'd5};
        6'd31: upper_pair = {3'd5, 3'd6};
        6'd32: upper_pair = {3'd5, 3'd7};
        6'd33: upper_pair = {3'd6, 3'd6};
        6'd34: upper_pair = {3'd6, 3'd7};
        6'd35: upper_pair = {3'd7, 3'd7};
        default: upper_pair = 6'd0;
      endcase
    end
  endfunction

  // c12 record sample to a c16 lane operand
  function [31:0] widen;
    input [23:0] sample;
    begin
      widen = {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
    end
  endfunction

  function [15:0] saturate16;
    input [35:0] value;
    begin
      if ($signed(value) > $signed(36'd32767)) begin
        saturate16 = 16'h7fff;
      end else if ($signed(value) < -$signed(36'd32767)) begin
        saturate16 = 16'h8001;
      end else begin
        saturate16 = value[15:0];
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // pass sequence
  //
  // Powers of blocks 3..0 come first, and the last captures column 0 of
  // block 0 into the column buffer. Then for each column c: a lead pass over
  // block 0 captures column c (a diagonal pass of block 0 while any are
  // left, else a pass without lane work), and six sweeps pair column c of
  // block 0 with blocks 2, 3 and 1, column c of block 1 with blocks 3 and 2,
  // and column c of block 2 with block 3. The last sweep of a column reads
  // the rows of the block whose column comes next and writes that column
  // over the buffer, each entry in the cycle after its last use. The
  // remaining diagonal passes close the sequence.

  reg        running;
  reg        issuing;
  reg [1:0]  stage;
  reg [1:0]  power_block;
  reg        chunk;
  reg [2:0]  column;
  reg [2:0]  sweep;
  reg [1:0]  diag_block;
  reg [3:0]  diag_pass;
  reg [5:0]  antenna;
  reg        first_hop;
  reg [14:0] lambda;
  reg [15:0] mu;
  reg [3:0]  exp_old;
  reg [15:0] max_diag_old;
  reg        hold_busy;

  reg [1:0]  sweep_source;
  reg [1:0]  sweep_rows;

  // ---------------------------------------------------------------------
  // clock gate
  //
  // The gate opens with start and closes SETTLE cycles after the engine has
  // drained, or after reset. The tag and row pipelines sample their sources
  // in every cycle and need that long to take the final values, which they
  // then hold. Reset opens it too, so that the synchronous reset still
  // clears the registers behind it.
  localparam [3:0] SETTLE = RMW_SPAN;

  reg  [3:0] settle_count;
  wire       pipeline_busy;
  wire       engine_busy = !rst_n || start || running || pipeline_busy;
  wire       engine_clk;

  always @(posedge clk) begin
    if (engine_busy) begin
      settle_count <= SETTLE;
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  csir_clock_gate u_gate (
    .CLK  (clk),
    .ENA  (engine_busy || (settle_count != 4'd0)),
    .SE   (scan_en),
    .GCLK (engine_clk)
  );

  wire       chunk_last = (chunk == LAST_CHUNK);

  always @(*) begin
    case (sweep)
      3'd0: begin
        sweep_source = 2'd0;
        sweep_rows = 2'd2;
      end
      3'd1: begin
        sweep_source = 2'd0;
        sweep_rows = 2'd3;
      end
      3'd2: begin
        sweep_source = 2'd0;
        sweep_rows = 2'd1;
      end
      3'd3: begin
        sweep_source = 2'd1;
        sweep_rows = 2'd3;
      end
      3'd4: begin
        sweep_source = 2'd1;
        sweep_rows = 2'd2;
      end
      default: begin
        sweep_source = 2'd2;
        sweep_rows = 2'd3;
      end
    endcase
  end

  reg [1:0] pass_kind;
  reg [1:0] pass_rows;
  reg [1:0] pass_source;
  reg [3:0] pass_index;
  reg       pass_capture;

  always @(*) begin
    pass_kind = KIND_POWER;
    pass_rows = power_block;
    pass_source = power_block;
    pass_index = {3'd0, chunk};
    pass_capture = 1'b0;
    case (stage)
      STAGE_POWER: begin
        pass_capture = (power_block == 2'd0) && !chunk;
      end
      STAGE_SWEEP: begin
        pass_kind = KIND_SWEEP;
        pass_rows = sweep_rows;
        pass_source = sweep_source;
        pass_capture = chunk_last && ((sweep == 3'd2) || (sweep == 3'd4));
      end
      STAGE_LEAD: begin
        pass_kind = ({1'b0, column} <= DIAG_COUNT) ? KIND_DIAG : KIND_SKIP;
        pass_rows = 2'd0;
        pass_source = 2'd0;
        pass_index = {1'b0, column} - 4'd1;
        pass_capture = 1'b1;
      end
      default: begin
        pass_kind = KIND_DIAG;
        pass_rows = diag_block;
        pass_source = diag_block;
        pass_index = diag_pass;
      end
    endcase
  end

  // The last read of a pass waits while the previous pass is still being
  // read out, so the hold registers are free when its sums arrive.
  wire issue_request = running && issuing && !((antenna == 6'd63) && hold_busy);
  wire issue_fire = issue_request && est_grant;
  wire pass_end = issue_fire && (antenna == 6'd63);

  assign est_ce = issue_request;
  assign est_we = 1'b0;
  assign est_addr = issue_request ? {antenna, pass_rows} : 8'd0;
  assign est_wdata = 192'd0;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      stage <= STAGE_POWER;
      power_block <= 2'd3;
      chunk <= 1'b0;
      column <= 3'd0;
      sweep <= 3'd0;
      diag_block <= 2'd0;
      diag_pass <= 4'd0;
      antenna <= 6'd0;
    end else if (issue_fire) begin
      antenna <= antenna + 6'd1;
      if (pass_end) begin
        case (stage)
          STAGE_POWER: begin
            if (chunk_last) begin
              chunk <= 1'b0;
              if (power_block == 2'd0) begin
                stage <= STAGE_SWEEP;
              end else begin
                power_block <= power_block - 2'd1;
              end
            end else begin
              chunk <= 1'b1;
            end
          end
          STAGE_SWEEP: begin
            if (chunk_last) begin
              chunk <= 1'b0;
              if (sweep == 3'd5) begin
                sweep <= 3'd0;
                if (column == 3'd7) begin
                  stage <= STAGE_DIAG;
                  if (DIAG_PASSES > 7) begin
                    diag_block <= 2'd0;
                    diag_pass <= 4'd7;
                  end else begin
                    diag_block <= 2'd1;
                    diag_pass <= 4'd0;
                  end
                end else begin
                  column <= column + 3'd1;
                  stage <= STAGE_LEAD;
                end
              end else begin
                sweep <= sweep + 3'd1;
              end
            end else begin
              chunk <= 1'b1;
            end
          end
          STAGE_LEAD: begin
            stage <= STAGE_SWEEP;
          end
          default: begin
            if (diag_pass == LAST_DIAG) begin
              diag_pass <= 4'd0;
              if (diag_block == 2'd3) begin
                issuing <= 1'b0;
              end else begin
                diag_block <= diag_block + 2'd1;
              end
            end else begin
              diag_pass <= diag_pass + 4'd1;
            end
          end
        endcase
      end
    end
  end

  // hop context
  always @(posedge engine_clk) begin
    if (start) begin
      first_hop <= !user_valid;
      lambda <= cfg_lambda[14:0];
      mu <= 16'd32768 - {1'b0, cfg_lambda[14:0]};
      exp_old <= user_exp;
      max_diag_old <= user_max_diag;
    end
  end

  // ---------------------------------------------------------------------
  // estimates reads to lane commands
  //
  // tag: [1:0] kind, [3:2] rows, [5:4] source, [8:6] column, [12:9] index,
  // [13] capture, [19:14] antenna

  wire [19:0] issue_tag = {antenna, pass_capture, pass_index, column, pass_source, pass_rows, pass_kind};

  reg [MEM_LATENCY:1] fetch_valid;
  reg [19:0]          fetch_tag [1:MEM_LATENCY];

  always @(posedge engine_clk) begin
    if (!rst_n || start) begin
      fetch_valid <= {MEM_LATENCY{1'b0}};
    end else begin
      fetch_valid <= {fetch_valid[MEM_LATENCY-1:1], issue_fire};
    end
  end

  always @(posedge engine_clk) begin
    fetch_tag[1] <= issue_tag;
    for (k = 2; k <= MEM_LATENCY; k = k + 1) begin
      fetch_tag[k] <= fetch_tag[k-1];
    end
  end

  wire        data_valid = fetch_valid[MEM_LATENCY];
  wire [19:0] data_tag = fetch_tag[MEM_LATENCY];
  wire [1:0]  data_kind = data_tag[1:0];
  wire [2:0]  data_column = data_tag[8:6];
  wire [3:0]  data_index = data_tag[12:9];
  wire        data_capture = data_tag[13];
  wire [5:0]  data_antenna = data_tag[19:14];
  wire        data_first = (data_antenna == 6'd0);
  wire        data_last = (data_antenna == 6'd63);

  // Column buffer, one sample per antenna. The entry for a row is read one
  // cycle before the row arrives, which keeps the 64-way multiplexer out of
  // the lane path; the entry written in that cycle always belongs to an
  // earlier antenna.
  reg [23:0] buffer [0:63];
  reg [23:0] buffer_sample;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [19:0] early_tag = fetch_tag[MEM_LATENCY-1];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [5:0]  early_antenna = early_tag[19:14];
  wire [23:0] capture_sample = est_rdata[24*data_column +: 24];

  always @(posedge engine_clk) begin
    buffer_sample <= buffer[early_antenna];
  end

  // The buffer takes about one pass in six, so it has a gate of its own.
  wire buffer_clk;

  csir_clock_gate u_buffer_gate (
    .CLK  (clk),
    .ENA  (data_valid && data_capture),
    .SE   (scan_en),
    .GCLK (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    if (data_valid && data_capture) begin
      buffer[data_antenna] <= capture_sample;
    end
  end

  // Lane commands leave in the cycle the row arrives; the lanes register
  // them on entry.
  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      localparam integer LANE_INT = lane;
      localparam [6:0] LANE_INDEX = LANE_INT[6:0];
      wire [6:0]  job = {3'd0, data_index} * LANE_COUNT + LANE_INDEX;
      wire [5:0]  pair = upper_pair(job[5:0]);
      wire        used = (data_kind == KIND_DIAG) ? (job < 7'd36) : (data_kind != KIND_SKIP) && (job < 7'd8);
      wire [2:0]  pick_a = (data_kind == KIND_DIAG) ? pair[5:3] : job[2:0];
      wire [2:0]  pick_b = (data_kind == KIND_DIAG) ? pair[2:0] : job[2:0];
      wire [23:0] sample_a = (data_kind == KIND_SWEEP) ? buffer_sample : est_rdata[24*pick_a +: 24];
      wire [23:0] sample_b = est_rdata[24*pick_b +: 24];
      wire        fire = data_valid && used;

      assign lane_valid[lane] = fire;
      assign lane_op[2*lane +: 2] = (fire && data_first) ? OP_CLR : OP_MAC;
      assign lane_a[32*lane +: 32] = fire ? widen(sample_a) : 32'd0;
      assign lane_b[32*lane +: 32] = fire ? widen(sample_b) : 32'd0;
      assign lane_conj[lane] = fire;
    end
  endgenerate

  // the last command of a pass, followed until its sums show
  reg [LANE_LATENCY:1] finish_valid;
  reg [12:0]           finish_tag [1:LANE_LATENCY];

  always @(posedge engine_clk) begin
    if (!rst_n || start) begin
      finish_valid <= {LANE_LATENCY{1'b0}};
    end else begin
      finish_valid <= {finish_valid[LANE_LATENCY-1:1], data_valid && data_last};
    end
  end

  always @(posedge engine_clk) begin
    finish_tag[1] <= data_tag[12:0];
    for (k = 2; k <= LANE_LATENCY; k = k + 1) begin
      finish_tag[k] <= finish_tag[k-1];
    end
  end

  wire capture_now = finish_valid[LANE_LATENCY] && (finish_tag[LANE_LATENCY][1:0] != KIND_SKIP);

  // ---------------------------------------------------------------------
  // hold registers and readout

  // Sums stay below 2^29 in magnitude, so 30 bits of each accumulator hold
  // them exactly.
  reg [30*LANES-1:0] hold_i;
  reg [30*LANES-1:0] hold_q;
  reg [12:0] hold_tag;
  wire       hold_clk;

  // loaded once a pass
  csir_clock_gate u_hold_gate (
    .CLK  (clk),
    .ENA  (capture_now),
    .SE   (scan_en),
    .GCLK (hold_clk)
  );

  always @(posedge hold_clk) begin
    if (capture_now) begin
      for (k = 0; k < LANES; k = k + 1) begin
        hold_i[30*k +: 30] <= lane_acc_i[40*k +: 30];
        hold_q[30*k +: 30] <= lane_acc_q[40*k +: 30];
      end
      hold_tag <= finish_tag[LANE_LATENCY];
    end
  end

  wire [1:0] hold_kind = hold_tag[1:0];
  wire [1:0] hold_rows = hold_tag[3:2];
  wire [1:0] hold_source = hold_tag[5:4];
  wire [2:0] hold_column = hold_tag[8:6];
  wire [3:0] hold_index = hold_tag[12:9];

  reg        exp_ready;
  reg [3:0]  exp_new;
  reg [1:0]  exp_shift;
  reg [14:0] weight;
  reg [4:0]  step;
  wire       advance;

  wire       readout_allowed = hold_busy && ((hold_kind == KIND_POWER) || exp_ready);
  wire       step_fire = readout_allowed && advance;
  wire [4:0] step_count = (hold_kind == KIND_DIAG) ? STEP_BOTH : STEP_LANES;
  wire       step_last = (step == (step_count - 5'd1));
  wire       step_mirror = (step >= STEP_LANES);
  wire [2:0] step_lane = step_mirror ? (step[2:0] - STEP_LANES[2:0]) : step[2:0];
  wire [6:0] step_job = {3'd0, hold_index} * LANE_COUNT + {4'd0, step_lane};
  wire [5:0] step_pair = upper_pair(step_job[5:0]);
  wire [2:0] pair_i = step_pair[5:3];
  wire [2:0] pair_j = step_pair[2:0];

  wire       step_used = (hold_kind == KIND_DIAG) ? ((step_job < 7'd36) && (!step_mirror || (pair_i != pair_j))) : (step_job < 7'd8);
  wire [3:0] step_block = (hold_kind == KIND_SWEEP) ? block_of(hold_source, hold_rows) : block_of(hold_rows, hold_rows);
  wire [2:0] target_i = (hold_kind == KIND_SWEEP) ? hold_column : (step_mirror ? pair_j : pair_i);
  wire [2:0] target_j = (hold_kind == KIND_SWEEP) ? step_job[2:0] : (step_mirror ? pair_i : pair_j);
  wire [7:0] target_row = {step_block, target_i, target_j[2]};
  wire [29:0] step_value_i = hold_i[30*step_lane +: 30];
  wire [29:0] step_value_q = hold_q[30*step_lane +: 30];

  wire power_step = step_fire && step_used && (hold_kind == KIND_POWER);
  wire power_done = step_fire && step_last && (hold_kind == KIND_POWER) && (hold_rows == 2'd0) && (hold_index == {3'd0, LAST_CHUNK});

  always @(posedge engine_clk) begin
    if (!rst_n || start) begin
      hold_busy <= 1'b0;
      step <= 5'd0;
    end else if (capture_now) begin
      hold_busy <= 1'b1;
      step <= 5'd0;
    end else if (step_fire) begin
      if (step_last) begin
        hold_busy <= 1'b0;
        step <= 5'd0;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // peak bin power
  reg [29:0] max_power;

  always @(posedge engine_clk) begin
    if (!rst_n || start) begin
      max_power <= 30'd0;
    end else if (power_step && (step_value_i[29:0] > max_power)) begin
      max_power <= step_value_i[29:0];
    end
  end

  // ---------------------------------------------------------------------
  // block exponent, one shared multiplier over a few cycles

  reg               exp_start;
  reg [3:0]         exp_step;
  reg [3:0]         exp_try;
  reg [31:0]        scale_sum;
  reg [15:0]        scaled_up;
  reg               over_up;
  reg               over_same;
  reg               over_down;
  reg signed [33:0] product;
  reg [14:0]        weight_try;
  reg signed [33:0] decay;
  reg signed [35:0] bound_up;
  reg signed [35:0] bound_same;
  reg signed [35:0] bound_down;

  wire [31:0] scale_constant = (exp_try <= 4'd12) ? (32'd1 << (4'd12 - exp_try)) : 32'd0;
  wire [33:0] scale_wide = {2'b00, scale_sum};
  wire [33:0] scale_shifted = (exp_try <= 4'd12) ? (scale_wide >> (4'd13 - exp_try)) : (scale_wide << (exp_try - 4'd13));
  wire        scale_over = (scale_shifted > 34'd32767);
  wire [15:0] scale_result = scale_over ? 16'd32767 : scale_shifted[15:0];

  reg signed [16:0] factor_a;
  reg signed [16:0] factor_b;

  // bound(E) = rnd(weight MR 2^(1 + E - Eold) + 2 mu Sd(E), 16), summed in
  // place and compared on bits 35:16. Below Eold - 1 the shift stays 0 and
  // the weight is lambda shifted down instead. A saturated Sd(E) fails its
  // test through its over flag, so the bound may use the saturated value.
  wire signed [35:0] product_wide = {{2{product[33]}}, product};
  wire signed [35:0] decay_wide = {{2{decay[33]}}, decay};
  wire signed [19:0] bound_up_rounded = bound_up[35:16];
  wire signed [19:0] bound_same_rounded = bound_same[35:16];
  wire signed [19:0] bound_down_rounded = bound_down[35:16];
  wire               exp_up_fits = (exp_old < 4'd15) && !over_up && (bound_up_rounded <= 20'sd16383);
  wire               exp_same_fits = !over_same && (bound_same_rounded <= 20'sd32766);
  wire               exp_down_fits = !over_down && (bound_down_rounded <= 20'sd32766);

  always @(posedge engine_clk) begin
    if (!rst_n || start) begin
      exp_start <= 1'b0;
    end else begin
      exp_start <= power_done;
    end
  end

  // The products and their sums follow their factors within two cycles and
  // take the free clock, because the hold proof cannot decide a register
  // behind a multiplier.
  always @(posedge clk) begin
    product <= factor_a * factor_b;
  end

  // The search runs for a few dozen cycles a hop and has a gate of its own.
  wire exp_clk;

  csir_clock_gate u_exp_gate (
    .CLK  (clk),
    .ENA  (!rst_n || start || exp_start || (exp_step != 4'd0)),
    .SE   (scan_en),
    .GCLK (exp_clk)
  );

  always @(posedge exp_clk) begin
    if (!rst_n || start) begin
      exp_step <= 4'd0;
      exp_ready <= 1'b0;
    end else if (exp_start) begin
      exp_step <= 4'd1;
      factor_a <= {2'b00, lambda};
      factor_b <= {max_diag_old[15], max_diag_old};
      if (first_hop || (exp_old == 4'd15)) begin
        exp_try <= 4'd15;
      end else begin
        exp_try <= exp_old + 4'd1;
      end
    end else begin
      case (exp_step)
        4'd1: begin
          scale_sum <= {2'b00, max_power} + scale_constant;
          exp_step <= 4'd2;
        end
        4'd2: begin
          if (first_hop) begin
            if ((scale_result <= 16'd16383) || (exp_try == 4'd0)) begin
              exp_new <= exp_try;
              exp_shift <= 2'd1;
              exp_ready <= 1'b1;
              exp_step <= 4'd0;
            end else begin
              exp_try <= exp_try - 4'd1;
              exp_step <= 4'd1;
            end
          end else begin
            scaled_up <= scale_result;
            over_up <= scale_over;
            exp_try <= exp_old;
            exp_step <= 4'd3;
          end
        end
        4'd3: begin
          scale_sum <= {2'b00, max_power} + scale_constant;
          bound_up <= (product_wide <<< 2) + 36'sd32768;
          bound_same <= (product_wide <<< 1) + 36'sd32768;
          factor_a <= {1'b0, mu};
          factor_b <= {1'b0, scaled_up};
          exp_step <= 4'd4;
        end
        4'd4: begin
          factor_b <= {1'b0, scale_result};
          over_same <= scale_over;
          exp_step <= 4'd5;
        end
        4'd5: begin
          bound_up <= bound_up + (product_wide <<< 1);
          exp_step <= 4'd6;
        end
        4'd6: begin
          bound_same <= bound_same + (product_wide <<< 1);
          exp_step <= 4'd7;
        end
        4'd7: begin
          weight <= lambda;
          if (exp_up_fits) begin
            exp_new <= exp_old + 4'd1;
            exp_shift <= 2'd2;
            exp_ready <= 1'b1;
            exp_step <= 4'd0;
          end else if (exp_same_fits || (exp_old == 4'd0)) begin
            exp_new <= exp_old;
            exp_shift <= 2'd1;
            exp_ready <= 1'b1;
            exp_step <= 4'd0;
          end else begin
            exp_try <= exp_old - 4'd1;
            weight_try <= lambda;
            exp_step <= 4'd8;
          end
        end

        // search downwards, one exponent every five cycles
        4'd8: begin
          scale_sum <= {2'b00, max_power} + scale_constant;
          factor_a <= {2'b00, weight_try};
          factor_b <= {max_diag_old[15], max_diag_old};
          exp_step <= 4'd9;
        end
        4'd9: begin
          factor_a <= {1'b0, mu};
          factor_b <= {1'b0, scale_result};
          over_down <= scale_over;
          exp_step <= 4'd10;
        end
        4'd10: begin
          decay <= product;
          exp_step <= 4'd11;
        end
        4'd11: begin
          bound_down <= decay_wide + (product_wide <<< 1) + 36'sd32768;
          exp_step <= 4'd12;
        end
        4'd12: begin
          if (exp_down_fits || (exp_try == 4'd0)) begin
            exp_new <= exp_try;
            exp_shift <= 2'd0;
            weight <= weight_try;
            exp_ready <= 1'b1;
            exp_step <= 4'd0;
          end else begin
            exp_try <= exp_try - 4'd1;
            weight_try <= weight_try >> 1;
            exp_step <= 4'd8;
          end
        end
        default: begin
          exp_step <= 4'd0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // rounding of S, one entry per cycle

  reg               round1_valid;
  reg [7:0]         round1_row;
  reg [1:0]         round1_slot;
  reg signed [30:0] round1_i;
  reg signed [30:0] round1_q;
  reg               round2_valid;
  reg [7:0]         round2_row;
  reg [1:0]         round2_slot;
  reg signed [30:0] round2_i;
  reg signed [30:0] round2_q;
  reg               gather_valid;
  reg [7:0]         gather_row;
  reg [1:0]         gather_slot;
  reg [31:0]        gather_sample;

  wire signed [30:0] value_i_wide = {step_value_i[29], step_value_i};
  wire signed [30:0] value_q_wide = {step_value_q[29], step_value_q};
  wire signed [30:0] round_constant = (exp_new <= 4'd12) ? (31'sd1 <<< (4'd12 - exp_new)) : 31'sd0;
  wire signed [35:0] round2_i_wide = {{5{round2_i[30]}}, round2_i};
  wire signed [35:0] round2_q_wide = {{5{round2_q[30]}}, round2_q};
  wire signed [35:0] shifted_i = (exp_new <= 4'd12) ? (round2_i_wide >>> (4'd13 - exp_new)) : (round2_i_wide <<< (exp_new - 4'd13));
  wire signed [35:0] shifted_q = (exp_new <= 4'd12) ? (round2_q_wide >>> (4'd13 - exp_new)) : (round2_q_wide <<< (exp_new - 4'd13));

  always @(posedge engine_clk) begin
    if (!rst_n || start) begin
      round1_valid <= 1'b0;
      round2_valid <= 1'b0;
      gather_valid <= 1'b0;
    end else if (advance) begin
      round1_valid <= step_fire && step_used && (hold_kind != KIND_POWER);
      round2_valid <= round1_valid;
      gather_valid <= round2_valid;
    end
  end

  always @(posedge engine_clk) begin
    if (advance) begin
      round1_row <= target_row;
      round1_slot <= target_j[1:0];
      round1_i <= value_i_wide;
      round1_q <= step_mirror ? -value_q_wide : value_q_wide;
      round2_row <= round1_row;
      round2_slot <= round1_slot;
      round2_i <= round1_i + round_constant;
      round2_q <= round1_q + round_constant;
      gather_row <= round2_row;
      gather_slot <= round2_slot;
      gather_sample <= {saturate16(shifted_q), saturate16(shifted_i)};
    end
  end

  // ---------------------------------------------------------------------
  // gather entries of one covariance row

  reg         open_valid;
  reg [7:0]   open_row;
  reg [3:0]   open_mask;
  reg [31:0]  open_value [0:3];

  reg [RMW_SPAN:1] history_valid;
  reg [7:0]        history_row [1:RMW_SPAN];

  reg hazard;

  always @(*) begin
    hazard = 1'b0;
    for (k = 1; k <= RMW_SPAN; k = k + 1) begin
      if (history_valid[k] && (history_row[k] == open_row)) begin
        hazard = 1'b1;
      end
    end
  end

  // A row starts at most every four cycles, never in a write-back cycle and
  // never while an earlier update of the same row is still in flight.
  wire rmw_ready = (history_valid[3:1] == 3'd0) && !history_valid[RMW_SPAN] && !hazard;

  wire upstream_empty = !issuing && (fetch_valid == {MEM_LATENCY{1'b0}}) && (finish_valid == {LANE_LATENCY{1'b0}}) && !hold_busy && !round1_valid && !round2_valid && !gather_valid;
  wire row_change = gather_valid && open_valid && (gather_row != open_row);
  wire flush_request = running && open_valid && upstream_empty;
  wire emit = (row_change || flush_request) && rmw_ready;

  assign advance = !(row_change && !rmw_ready);

  always @(posedge engine_clk) begin
    if (!rst_n || start) begin
      open_valid <= 1'b0;
    end else if (gather_valid && advance) begin
      open_valid <= 1'b1;
    end else if (emit) begin
      open_valid <= 1'b0;
    end
  end

  always @(posedge engine_clk) begin
    if (gather_valid && advance) begin
      if (!open_valid || row_change) begin
        open_row <= gather_row;
        open_mask <= 4'b0001 << gather_slot;
      end else begin
        open_mask <= open_mask | (4'b0001 << gather_slot);
      end
      open_value[gather_slot] <= gather_sample;
    end
  end

  // ---------------------------------------------------------------------
  // read-modify-write of covariance rows
  //
  // A row started in cycle T is read in T, its old entries arrive in T+3,
  // entry k is multiplied in T+4+k, summed in T+5+k, saturated in T+6+k and
  // the row is written back in T+10.

  reg [3:0]   start_mask;
  reg [127:0] start_value;
  reg [3:0]   work_mask;
  reg [3:0]   work_diag;
  reg [127:0] work_new;
  reg [127:0] work_old;

  always @(posedge engine_clk) begin
    if (!rst_n || start) begin
      history_valid <= {RMW_SPAN{1'b0}};
    end else begin
      history_valid <= {history_valid[RMW_SPAN-1:1], emit};
    end
  end

  always @(posedge engine_clk) begin
    history_row[1] <= open_row;
    for (k = 2; k <= RMW_SPAN; k = k + 1) begin
      history_row[k] <= history_row[k-1];
    end
  end

  always @(posedge engine_clk) begin
    if (emit) begin
      start_mask <= open_mask;
      start_value <= {open_value[3], open_value[2], open_value[1], open_value[0]};
    end
  end

  // the diagonal entry of a row in a diagonal block, one-hot
  wire [7:0] arrive_row = history_row[MEM_LATENCY];
  wire [3:0] arrive_block = arrive_row[7:4];
  wire [2:0] arrive_i = arrive_row[3:1];
  wire       arrive_diag_block = (arrive_block == 4'd0) || (arrive_block == 4'd4) || (arrive_block == 4'd7) || (arrive_block == 4'd9);
  wire [3:0] arrive_diag = (arrive_diag_block && (arrive_row[0] == arrive_i[2])) ? (4'b0001 << arrive_i[1:0]) : 4'b0000;

  // Entries move down to slot 0 one per cycle, so the multipliers see no
  // slot multiplexer.
  wire [3:0] entry_select = history_valid[MEM_LATENCY+4:MEM_LATENCY+1];
  wire       entry_active = (entry_select != 4'd0);
  wire [1:0] entry_slot = {entry_select[3] || entry_select[2], entry_select[3] || entry_select[1]};
  wire [31:0] entry_old = work_old[31:0];
  wire [31:0] entry_new = work_new[31:0];

  always @(posedge engine_clk) begin
    if (history_valid[MEM_LATENCY]) begin
      work_old <= cov_rdata;
      work_new <= start_value;
      work_mask <= start_mask;
      work_diag <= arrive_diag;
    end else if (entry_active) begin
      work_old <= {32'd0, work_old[127:32]};
      work_new <= {32'd0, work_new[127:32]};
      work_mask <= {1'b0, work_mask[3:1]};
      work_diag <= {1'b0, work_diag[3:1]};
    end
  end

  reg               multiply_valid;
  reg [1:0]         multiply_slot;
  reg               multiply_mask;
  reg               multiply_diag;
  reg [31:0]        multiply_old;
  reg [31:0]        multiply_new;
  reg signed [32:0] multiply_ri;
  reg signed [32:0] multiply_rq;
  reg signed [32:0] multiply_si;
  reg signed [32:0] multiply_sq;

  always @(posedge engine_clk) begin
    if (!rst_n || start) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= entry_active;
    end
  end

  always @(posedge engine_clk) begin
    multiply_slot <= entry_slot;
    multiply_mask <= work_mask[0];
    multiply_diag <= work_diag[0];
    multiply_old <= entry_old;
    multiply_new <= entry_new;
  end

  always @(posedge clk) begin
    multiply_ri <= $signed({2'b00, weight}) * $signed(entry_old[15:0]);
    multiply_rq <= $signed({2'b00, weight}) * $signed(entry_old[31:16]);
    multiply_si <= $signed({1'b0, mu}) * $signed(entry_new[15:0]);
    multiply_sq <= $signed({1'b0, mu}) * $signed(entry_new[31:16]);
  end

  reg               sum_valid;
  reg [1:0]         sum_slot;
  reg               sum_mask;
  reg               sum_diag;
  reg [31:0]        sum_old;
  reg [31:0]        sum_new;
  reg signed [35:0] sum_i;
  reg signed [35:0] sum_q;

  wire signed [35:0] scaled_old_i = {{3{multiply_ri[32]}}, multiply_ri} <<< exp_shift;
  wire signed [35:0] scaled_old_q = {{3{multiply_rq[32]}}, multiply_rq} <<< exp_shift;
  wire signed [35:0] scaled_new_i = {{3{multiply_si[32]}}, multiply_si} <<< 1;
  wire signed [35:0] scaled_new_q = {{3{multiply_sq[32]}}, multiply_sq} <<< 1;

  always @(posedge engine_clk) begin
    if (!rst_n || start) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= multiply_valid;
    end
  end

  always @(posedge engine_clk) begin
    sum_slot <= multiply_slot;
    sum_mask <= multiply_mask;
    sum_diag <= multiply_diag;
    sum_old <= multiply_old;
    sum_new <= multiply_new;
  end

  always @(posedge clk) begin
    sum_i <= scaled_old_i + scaled_new_i + 36'sd32768;
    sum_q <= scaled_old_q + scaled_new_q + 36'sd32768;
  end

  // first hop: R = S
  wire [31:0] updated = first_hop ? sum_new : {saturate16(sum_q >>> 16), saturate16(sum_i >>> 16)};
  wire [31:0] merged = sum_mask ? updated : sum_old;

  reg [127:0] out_row;
  reg [15:0]  max_diag;

  always @(posedge engine_clk) begin
    for (field = 0; field < 4; field = field + 1) begin
      if (sum_valid && (sum_slot == field[1:0])) begin
        out_row[32*field +: 32] <= merged;
      end
    end
  end

  always @(posedge engine_clk) begin
    if (start) begin
      max_diag <= 16'h8000;
    end else if (sum_valid && sum_mask && sum_diag && ($signed(updated[15:0]) > $signed(max_diag))) begin
      max_diag <= updated[15:0];
    end
  end

  wire write_back = history_valid[RMW_SPAN];

  assign cov_ce = emit || write_back;
  assign cov_we = write_back;
  assign cov_addr = emit ? open_row : (write_back ? history_row[RMW_SPAN] : 8'd0);
  assign cov_wdata = write_back ? out_row : 128'd0;

  // ---------------------------------------------------------------------
  // completion

  wire drained = running && upstream_empty && !open_valid && (history_valid == {RMW_SPAN{1'b0}}) && exp_ready;

  // Any stage that can still move keeps the clock gate open. They are all
  // empty within two cycles of drained, but the hold proof's induction starts
  // from any state, and without them it would have to follow the exponent
  // search and the readout for over a hundred cycles.
  assign pipeline_busy = !upstream_empty || (history_valid != {RMW_SPAN{1'b0}}) || multiply_valid || sum_valid || exp_start || (exp_step != 4'd0);

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= drained;
      if (start) begin
        running <= 1'b1;
      end else if (drained) begin
        running <= 1'b0;
      end
    end
  end

  always @(posedge engine_clk) begin
    if (drained) begin
      new_exp <= exp_new;
      new_max_diag <= max_diag;
    end
  end

endmodule

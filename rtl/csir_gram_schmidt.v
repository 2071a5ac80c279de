// Modified Gram-Schmidt of the subspace product W, written over it in the basis
// memory. The eight columns are worked in two groups of four, each group held in
// four column registers: after a column is normalized, the later columns of its
// group are projected off it right away, so the dependent tail to the next column
// is one dot product, one update, the norm, the reciprocal square root and the
// scale. Between the groups, row passes over the first group's memory rows project
// the second group off q0 to q3. Each normalized column is written as a burst of
// 32 full rows, whose other entries come from the column registers.
module csir_gram_schmidt #(
  parameter LANES = 8
) (
  // Every engine has the same ports, so some inputs go unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                clk,
  input  wire                rst_n,
  input  wire                start,
  output reg                 done,
  output reg                 degenerate,
  output reg  [7:0]          gap_max,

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

  // lanes
  output reg  [LANES-1:0]    lane_valid,
  output reg  [2*LANES-1:0]  lane_op,
  output reg  [32*LANES-1:0] lane_a,
  output reg  [32*LANES-1:0] lane_b,
  output reg  [LANES-1:0]    lane_conj,
  output wire [2*LANES-1:0]  lane_pshift,
  output reg  [40*LANES-1:0] lane_preload_i,
  output reg  [40*LANES-1:0] lane_preload_q,
  input  wire [40*LANES-1:0] lane_acc_i,
  input  wire [40*LANES-1:0] lane_acc_q,
  input  wire [42:0]         tree_sum_i,
  input  wire [42:0]         tree_sum_q,

  // rsqrt and basis registers
  output reg                 rsq_valid,
  output reg  [39:0]         rsq_x,
  input  wire                rsq_out_valid,
  input  wire [15:0]         rsq_m,
  input  wire [5:0]          rsq_k,
  input  wire                rsq_zero,
  output wire [4:0]          breg_row_addr,
  output wire [2:0]          breg_col_addr,
  input  wire [255:0]        breg_row_data,
  input  wire [1023:0]       breg_col_data,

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
  output reg                 bas_ce,
  output reg                 bas_we,
  output reg  [7:0]          bas_addr,
  output reg  [127:0]        bas_wdata,
  input  wire [127:0]        bas_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam integer BATCHES = (32 + LANES - 1) / LANES;
  localparam integer ROW_STEP = (LANES >= 8) ? 1 : 2;
  localparam integer DOT_LANE = (LANES >= 8) ? 4 : 0;
  localparam integer MEM_LATENCY = 4;
  localparam integer LANE_LATENCY = 4;
  localparam integer TREE_LATENCY = 6;
  localparam integer DOT_DELAY = LANE_LATENCY + 1;
  localparam integer SPACING = (BATCHES > LANE_LATENCY) ? 0 : 1;
  localparam integer LAST_BATCH_INT = BATCHES - 1;
  localparam [2:0] LAST_BATCH = LAST_BATCH_INT[2:0];

  localparam [1:0] OP_MAC = 2'd0;
  localparam [1:0] OP_CLR = 2'd1;
  localparam [1:0] OP_LOAD = 2'd2;

  // kernel jobs
  localparam [2:0] JOB_DOT = 3'd0;
  localparam [2:0] JOB_UPDATE = 3'd1;
  localparam [2:0] JOB_NORM = 3'd2;
  localparam [2:0] JOB_SCALE = 3'd3;
  localparam [2:0] JOB_CHECK = 3'd4;
  localparam [2:0] JOB_DFT = 3'd5;
  localparam [2:0] JOB_PASSES = 3'd6;
  localparam [2:0] JOB_NONE = 3'd7;

  // phases
  localparam [2:0] PHASE_IDLE = 3'd0;
  localparam [2:0] PHASE_LOAD0 = 3'd1;
  localparam [2:0] PHASE_GROUP0 = 3'd2;
  localparam [2:0] PHASE_LOAD1 = 3'd3;
  localparam [2:0] PHASE_PASSES = 3'd4;
  localparam [2:0] PHASE_GROUP1 = 3'd5;
  localparam [2:0] PHASE_FINISH = 3'd6;

  localparam [39:0] HALF_LSB15 = 40'h0000004000;

  genvar lane;
  integer index;

  /* verilator lint_off UNUSEDSIGNAL */
  function [15:0] sat16;
    input [42:0] value;
    begin
      if (($signed(value) > 43'sd32767)) begin
        sat16 = 16'h7fff;
      end else if ($signed(value) < -43'sd32767) begin
        sat16 = 16'h8001;
      end else begin
        sat16 = value[15:0];
      end
    end
  endfunction

  function [42:0] shr15;
    input [39:0] value;
    begin
      shr15 = {{18{value[39]}}, value[39:15]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function [39:0] widen15;
    input [15:0] value;
    begin
      widen15 = {{9{value[15]}}, value, 15'd0} | HALF_LSB15;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // column registers: column c of the current group at slot[32c + n]
  reg [31:0] slot [0:127];

  // ---------------------------------------------------------------------------
  // phase control
  reg [2:0] phase;
  reg       group;
  reg       kernel_run;
  reg       burst_active;
  reg       burst_pending;
  reg [3:0] bursts;
  reg       pass_run;
  reg       pass_finished;
  reg       pass_load;
  reg [3:0] pass_mask;
  reg       passes_run;
  reg       passes_finished;
  reg [2:0] pass_number;

  wire kernel_passes_request;
  wire pass_projection_ready;
  wire [127:0] pass_projection;
  reg  [4:0] burst_row;
  wire burst_busy = burst_active || burst_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      group <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_LOAD0;
            group <= 1'b0;
          end
        end
        PHASE_LOAD0: begin
          if (pass_finished) begin
            phase <= PHASE_GROUP0;
          end
        end
        PHASE_GROUP0: begin
          if (bursts == 4'd4) begin
            phase <= PHASE_LOAD1;
            group <= 1'b1;
          end
        end
        PHASE_LOAD1: begin
          if (pass_finished) begin
            phase <= PHASE_PASSES;
          end
        end
        PHASE_PASSES: begin
          if (passes_finished) begin
            phase <= PHASE_GROUP1;
          end
        end
        PHASE_GROUP1: begin
          if (bursts == 4'd8) begin
            phase <= PHASE_FINISH;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  wire phase_start_load = (phase == PHASE_IDLE) && start;
  wire phase_start_load1 = (phase == PHASE_GROUP0) && (bursts == 4'd4);
  wire phase_start_kernel = ((phase == PHASE_LOAD0) && pass_finished) || ((phase == PHASE_PASSES) && passes_finished);
  wire phase_start_passes = (phase == PHASE_LOAD1) && pass_finished;

  // ---------------------------------------------------------------------------
  // kernel program: step c of a group normalizes column c, after projecting the
  // rest of the group off column c - 1
  reg       kernel_degenerate;
  reg [1:0] step;
  reg [3:0] job_index;
  reg [3:0] check_index;
  reg [4:0] attempt;
  reg [2:0] batch;
  reg       job_issuing;

  reg [2:0] job_kind;
  reg [1:0] job_q;
  reg [1:0] job_v;

  always @(*) begin
    job_kind = JOB_NONE;
    job_q = 2'd0;
    job_v = step;
    if (kernel_degenerate) begin
      job_v = step;
      if (job_index == 4'd0) begin
        job_kind = JOB_DFT;
      end else if (job_index == 4'd1) begin
        job_kind = group ? JOB_PASSES : JOB_NONE;
      end else if (job_index < {1'b0, step, 1'b0} + 4'd2) begin
        job_kind = job_index[0] ? JOB_UPDATE : JOB_DOT;
        job_q = job_index[2:1] - 2'd1;
      end else if (job_index == {1'b0, step, 1'b0} + 4'd2) begin
        job_kind = JOB_NORM;
      end else begin
        job_kind = JOB_CHECK;
      end
    end else begin
      job_q = step - 2'd1;
      case ({step, job_index})
        {2'd0, 4'd0}: job_kind = JOB_NORM;
        {2'd0, 4'd1}: job_kind = JOB_CHECK;
        {2'd0, 4'd2}: job_kind = JOB_SCALE;
        {2'd1, 4'd0}: job_kind = JOB_DOT;
        {2'd1, 4'd1}: begin
          job_kind = JOB_DOT;
          job_v = 2'd2;
        end
        {2'd1, 4'd2}: job_kind = JOB_UPDATE;
        {2'd1, 4'd3}: job_kind = JOB_NORM;
        {2'd1, 4'd4}: begin
          job_kind = JOB_DOT;
          job_v = 2'd3;
        end
        {2'd1, 4'd5}: begin
          job_kind = JOB_UPDATE;
          job_v = 2'd2;
        end
        {2'd1, 4'd6}: begin
          job_kind = JOB_UPDATE;
          job_v = 2'd3;
        end
        {2'd1, 4'd7}: job_kind = JOB_CHECK;
        {2'd1, 4'd8}: job_kind = JOB_SCALE;
        {2'd2, 4'd0}: job_kind = JOB_DOT;
        {2'd2, 4'd1}: begin
          job_kind = JOB_DOT;
          job_v = 2'd3;
        end
        {2'd2, 4'd2}: job_kind = JOB_UPDATE;
        {2'd2, 4'd3}: job_kind = JOB_NORM;
        {2'd2, 4'd4}: begin
          job_kind = JOB_UPDATE;
          job_v = 2'd3;
        end
        {2'd2, 4'd5}: job_kind = JOB_CHECK;
        {2'd2, 4'd6}: job_kind = JOB_SCALE;
        {2'd3, 4'd0}: job_kind = JOB_DOT;
        {2'd3, 4'd1}: job_kind = JOB_UPDATE;
        {2'd3, 4'd2}: job_kind = JOB_NORM;
        {2'd3, 4'd3}: job_kind = JOB_CHECK;
        {2'd3, 4'd4}: job_kind = JOB_SCALE;
        default: job_kind = JOB_NONE;
      endcase
    end
  end

  // results the jobs wait for
  reg [31:0] neg_projection [0:3];
  reg [3:0]  projection_valid;
  reg [39:14] norm;
  reg        norm_valid;
  reg [1:0]  rsq_outstanding;

  // The unit also returns the results of other engines, which come only while
  // none of ours is outstanding, so only those count.
  wire rsq_own = rsq_out_valid && (rsq_outstanding != 2'd0);
  reg [15:0] scale_m;
  reg [4:0]  scale_s;

  // A norm at or above the floor is taken. A replacement candidate needs 2^28,
  // and the last candidate is taken whatever its norm.
  wire norm_accepted = kernel_degenerate ? ((norm[39:28] != 12'd0) || (attempt == 5'd31)) : (norm[39:14] != 26'd0);

  // At eight lanes a column is four batches, one short of the lane latency, so
  // a job that reads a column written by the job before it starts a cycle late.
  reg spacing;

  wire job_ready = !spacing && ((job_kind == JOB_DOT) || (job_kind == JOB_NORM) || (job_kind == JOB_DFT)
                 || ((job_kind == JOB_UPDATE) && projection_valid[job_v])
                 || ((job_kind == JOB_SCALE) && (rsq_outstanding == 2'd0) && !burst_busy));
  wire job_batched = (job_kind == JOB_DOT) || (job_kind == JOB_UPDATE) || (job_kind == JOB_NORM) || (job_kind == JOB_SCALE) || (job_kind == JOB_DFT);
  wire issue = kernel_run && job_batched && (job_issuing || job_ready);
  wire issue_last = issue && (batch == LAST_BATCH);
  wire check_done = kernel_run && (job_kind == JOB_CHECK) && norm_valid;
  wire skip_job = kernel_run && (job_kind == JOB_NONE) && kernel_degenerate;
  wire passes_done_for_kernel = kernel_run && (job_kind == JOB_PASSES) && passes_finished;
  wire step_end = issue_last && (job_kind == JOB_SCALE);

  assign kernel_passes_request = kernel_run && (job_kind == JOB_PASSES) && !passes_run && !passes_finished && !burst_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      kernel_run <= 1'b0;
      kernel_degenerate <= 1'b0;
      step <= 2'd0;
      job_index <= 4'd0;
      check_index <= 4'd0;
      attempt <= 5'd0;
      batch <= 3'd0;
      job_issuing <= 1'b0;
      degenerate <= 1'b0;
      spacing <= 1'b0;
    end else begin
      spacing <= (SPACING != 0) && issue_last && ((job_kind == JOB_UPDATE) || (job_kind == JOB_SCALE));
      degenerate <= 1'b0;
      if (phase_start_kernel) begin
        kernel_run <= 1'b1;
        kernel_degenerate <= 1'b0;
        step <= 2'd0;
        job_index <= 4'd0;
      end
      if (issue) begin
        job_issuing <= !issue_last;
        batch <= issue_last ? 3'd0 : batch + 3'd1;
        if (issue_last) begin
          job_index <= job_index + 4'd1;
        end
        if (step_end) begin
          job_index <= 4'd0;
          step <= step + 2'd1;
          if (step == 2'd3) begin
            kernel_run <= 1'b0;
          end
        end
      end
      if (skip_job || passes_done_for_kernel) begin
        job_index <= job_index + 4'd1;
      end
      if (check_done) begin
        if (norm_accepted) begin
          job_index <= kernel_degenerate ? check_index + 4'd1 : job_index + 4'd1;
          kernel_degenerate <= 1'b0;
        end else begin
          if (!kernel_degenerate) begin
            check_index <= job_index;
            attempt <= 5'd0;
            degenerate <= 1'b1;
          end else begin
            attempt <= attempt + 5'd1;
          end
          kernel_degenerate <= 1'b1;
          job_index <= 4'd0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // kernel operands, batch b covers bins b * LANES + lane
  wire [4:0] dft_source = {2'd0, group, step} + attempt;

  wire [LANES-1:0]    kernel_valid;
  wire [2*LANES-1:0]  kernel_op;
  wire [32*LANES-1:0] kernel_a;
  wire [32*LANES-1:0] kernel_b;
  wire [LANES-1:0]    kernel_conj;
  wire [40*LANES-1:0] kernel_preload_i;
  wire [40*LANES-1:0] kernel_preload_q;
  wire [32*LANES-1:0] dft_value;

  wire [39:0] scale_round = (scale_s == 5'd0) ? 40'd0 : (40'd1 << (scale_s - 5'd1));

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_kernel
      localparam [7:0] LANE_INDEX = lane;
      localparam [7:0] LANE_COUNT = LANES[7:0];
      wire [7:0]  bin_wide = {5'd0, batch} * LANE_COUNT + LANE_INDEX;
      wire        in_range = (bin_wide < 8'd32);
      wire [4:0]  bin = bin_wide[4:0];
      wire [31:0] v_entry = in_range ? slot[{job_v, bin}] : 32'd0;
      wire [31:0] q_entry = in_range ? slot[{job_q, bin}] : 32'd0;
      // Only the product modulo 32 indexes the twiddle table.
      /* verilator lint_off UNUSEDSIGNAL */
      wire [9:0]  dft_product = {5'd0, bin} * {5'd0, dft_source};
      /* verilator lint_on UNUSEDSIGNAL */
      wire [4:0]  dft_index = dft_product[4:0];
      reg  [31:0] a_value;
      reg  [31:0] b_value;
      reg  [1:0]  op_value;
      reg  [39:0] preload_i_value;
      reg  [39:0] preload_q_value;
      reg         conj_value;

      csir_dft_rom u_twiddle (
        .index   (dft_index),
        .twiddle (dft_value[32*lane +: 32])
      );

      always @(*) begin
        a_value = 32'd0;
        b_value = 32'd0;
        op_value = OP_CLR;
        preload_i_value = 40'd0;
        preload_q_value = 40'd0;
        conj_value = 1'b0;
        case (job_kind)
          JOB_DOT: begin
            a_value = v_entry;
            b_value = q_entry;
            conj_value = 1'b1;
            if (batch != 3'd0) begin
              op_value = OP_MAC;
            end else if (lane == 0) begin
              op_value = OP_LOAD;
              preload_i_value = HALF_LSB15;
              preload_q_value = HALF_LSB15;
            end
          end
          JOB_UPDATE: begin
            a_value = neg_projection[job_v];
            b_value = q_entry;
            op_value = OP_LOAD;
            preload_i_value = widen15(v_entry[15:0]);
            preload_q_value = widen15(v_entry[31:16]);
          end
          JOB_NORM: begin
            a_value = v_entry;
            b_value = v_entry;
            conj_value = 1'b1;
            op_value = (batch == 3'd0) ? OP_CLR : OP_MAC;
          end
          JOB_SCALE: begin
            a_value = v_entry;
            b_value = {16'd0, scale_m};
            op_value = OP_LOAD;
            preload_i_value = scale_round;
            preload_q_value = scale_round;
          end
          default: begin
            op_value = OP_CLR;
          end
        endcase
      end

      assign kernel_valid[lane] = issue && (job_kind != JOB_DFT);
      assign kernel_op[2*lane +: 2] = kernel_valid[lane] ? op_value : 2'd0;
      assign kernel_a[32*lane +: 32] = kernel_valid[lane] ? a_value : 32'd0;
      assign kernel_b[32*lane +: 32] = kernel_valid[lane] ? b_value : 32'd0;
      assign kernel_conj[lane] = kernel_valid[lane] && conj_value;
      assign kernel_preload_i[40*lane +: 40] = kernel_valid[lane] ? preload_i_value : 40'd0;
      assign kernel_preload_q[40*lane +: 40] = kernel_valid[lane] ? preload_q_value : 40'd0;
    end
  endgenerate

  // kernel results: tags follow each batch to the lane and tree outputs
  reg [2:0] tag_kind [1:TREE_LATENCY];
  reg [1:0] tag_v [1:TREE_LATENCY];
  reg [2:0] tag_batch [1:TREE_LATENCY];
  reg       tag_valid [1:TREE_LATENCY];
  reg       tag_last [1:TREE_LATENCY];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (index = 1; index <= TREE_LATENCY; index = index + 1) begin
        tag_valid[index] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= issue && (job_kind != JOB_DFT);
      for (index = 2; index <= TREE_LATENCY; index = index + 1) begin
        tag_valid[index] <= tag_valid[index-1];
      end
    end
  end

  always @(posedge clk) begin
    tag_kind[1] <= job_kind;
    tag_v[1] <= job_v;
    tag_batch[1] <= batch;
    tag_last[1] <= issue_last;
    for (index = 2; index <= TREE_LATENCY; index = index + 1) begin
      tag_kind[index] <= tag_kind[index-1];
      tag_v[index] <= tag_v[index-1];
      tag_batch[index] <= tag_batch[index-1];
      tag_last[index] <= tag_last[index-1];
    end
  end

  wire lane_result = tag_valid[LANE_LATENCY] && ((tag_kind[LANE_LATENCY] == JOB_UPDATE) || (tag_kind[LANE_LATENCY] == JOB_SCALE));
  wire tree_result = tag_valid[TREE_LATENCY] && tag_last[TREE_LATENCY];
  wire scale_first = tag_valid[LANE_LATENCY] && (tag_kind[LANE_LATENCY] == JOB_SCALE) && (tag_batch[LANE_LATENCY] == 3'd0);

  // rounded lane results of an update or a scale
  wire [32*LANES-1:0] kernel_result;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_result
      wire [39:0] acc_i = lane_acc_i[40*lane +: 40];
      wire [39:0] acc_q = lane_acc_q[40*lane +: 40];
      wire [39:0] scaled_i = $signed(acc_i) >>> scale_s;
      wire [39:0] scaled_q = $signed(acc_q) >>> scale_s;
      wire        is_scale = (tag_kind[LANE_LATENCY] == JOB_SCALE);
      wire [42:0] wide_i = is_scale ? {{3{scaled_i[39]}}, scaled_i} : shr15(acc_i);
      wire [42:0] wide_q = is_scale ? {{3{scaled_q[39]}}, scaled_q} : shr15(acc_q);

      assign kernel_result[32*lane +: 32] = {sat16(wide_q), sat16(wide_i)};
    end
  endgenerate

  // projections, norm and reciprocal square root
  always @(posedge clk) begin
    if (!rst_n) begin
      projection_valid <= 4'd0;
      norm_valid <= 1'b0;
      rsq_valid <= 1'b0;
      rsq_x <= 40'd0;
      rsq_outstanding <= 2'd0;
    end else begin
      rsq_valid <= 1'b0;
      rsq_x <= 40'd0;
      if (issue && (batch == 3'd0) && (job_kind == JOB_DOT)) begin
        projection_valid[job_v] <= 1'b0;
      end
      if (issue && (batch == 3'd0) && (job_kind == JOB_NORM)) begin
        norm_valid <= 1'b0;
      end
      if (check_done) begin
        norm_valid <= 1'b0;
      end
      if (tree_result && (tag_kind[TREE_LATENCY] == JOB_DOT)) begin
        projection_valid[tag_v[TREE_LATENCY]] <= 1'b1;
      end
      if (pass_projection_ready) begin
        projection_valid <= projection_valid | pass_mask;
      end
      if (tree_result && (tag_kind[TREE_LATENCY] == JOB_NORM)) begin
        norm_valid <= 1'b1;
        rsq_valid <= 1'b1;
        rsq_x <= tree_sum_i[39:0];
      end
      if ((tree_result && (tag_kind[TREE_LATENCY] == JOB_NORM)) && !rsq_own) begin
        rsq_outstanding <= rsq_outstanding + 2'd1;
      end else if (!(tree_result && (tag_kind[TREE_LATENCY] == JOB_NORM)) && rsq_own) begin
        rsq_outstanding <= rsq_outstanding - 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (tree_result && (tag_kind[TREE_LATENCY] == JOB_DOT)) begin
      neg_projection[tag_v[TREE_LATENCY]] <= {16'd0 - sat16(shr15(tree_sum_q[39:0])), 16'd0 - sat16(shr15(tree_sum_i[39:0]))};
    end
    if (tree_result && (tag_kind[TREE_LATENCY] == JOB_NORM)) begin
      norm <= tree_sum_i[39:14];
    end
    if (pass_projection_ready) begin
      for (index = 0; index < 4; index = index + 1) begin
        if (pass_mask[index]) begin
          neg_projection[index] <= pass_projection[32*index +: 32];
        end
      end
    end
    if (rsq_own) begin
      scale_m <= rsq_m;
      scale_s <= rsq_k[4:0];
    end
  end

  // ---------------------------------------------------------------------------
  // row passes: the load of a group, and the projections of columns in the
  // registers off q0..q3 read from the first group's rows
  reg       pass_issuing;
  reg [4:0] pass_row;
  reg       pass_row_phase;
  reg [2:0] pass_j;

  wire pass_issue = pass_issuing && (pass_row_phase == 1'b0);
  wire pass_issue_last = pass_issue && (pass_row == 5'd31);

  // passes one after another: the load, then five projection passes
  always @(posedge clk) begin
    if (!rst_n) begin
      passes_run <= 1'b0;
      passes_finished <= 1'b0;
      pass_number <= 3'd0;
    end else begin
      passes_finished <= 1'b0;
      if (phase_start_passes || kernel_passes_request) begin
        passes_run <= 1'b1;
        pass_number <= 3'd0;
      end else if (passes_run && pass_finished) begin
        if (pass_number == 3'd4) begin
          passes_run <= 1'b0;
          passes_finished <= 1'b1;
        end else begin
          pass_number <= pass_number + 3'd1;
        end
      end
    end
  end

  wire pass_begin = phase_start_load || phase_start_load1 || phase_start_passes || kernel_passes_request
                  || (passes_run && pass_finished && (pass_number != 3'd4));

  // pass tags
  localparam integer P_DATA = MEM_LATENCY;
  localparam integer P_UPDATE = MEM_LATENCY + LANE_LATENCY;
  localparam integer P_DOT = MEM_LATENCY + DOT_DELAY;
  localparam integer P_SUM = MEM_LATENCY + DOT_DELAY + LANE_LATENCY;

  reg [P_SUM:1] ptag_valid;
  reg [P_SUM:1] ptag_last;
  reg [4:0]     ptag_row [1:P_SUM];

  always @(posedge clk) begin
    if (!rst_n) begin
      pass_run <= 1'b0;
      pass_finished <= 1'b0;
      pass_issuing <= 1'b0;
      pass_row <= 5'd0;
      pass_row_phase <= 1'b0;
      pass_load <= 1'b0;
      pass_mask <= 4'd0;
      pass_j <= 3'd0;
      ptag_valid <= 0;
      ptag_last <= 0;
    end else begin
      pass_finished <= 1'b0;
      if (pass_begin) begin
        pass_run <= 1'b1;
        pass_issuing <= 1'b1;
        pass_row <= 5'd0;
        pass_row_phase <= 1'b0;
        pass_load <= phase_start_load || phase_start_load1;
        pass_j <= (passes_run && pass_finished) ? pass_number + 3'd1 : 3'd0;
        if (phase_start_passes) begin
          pass_mask <= 4'hf;
        end else if (kernel_passes_request) begin
          pass_mask <= 4'd1 << step;
        end
      end else if (pass_issuing) begin
        if (ROW_STEP == 2) begin
          pass_row_phase <= !pass_row_phase;
        end
        if (pass_issue) begin
          pass_row <= pass_row + 5'd1;
          if (pass_issue_last) begin
            pass_issuing <= 1'b0;
          end
        end
      end
      // A load is finished once its last row is in the registers, and the
      // stages behind it are dropped when the next pass begins.
      ptag_valid <= pass_begin ? {P_SUM{1'b0}} : {ptag_valid[P_SUM-1:1], pass_issue};
      ptag_last <= {ptag_last[P_SUM-1:1], pass_issue_last};
      if (pass_run && (pass_load ? (ptag_valid[P_DATA] && ptag_last[P_DATA]) : (ptag_valid[P_SUM] && ptag_last[P_SUM]))) begin
        pass_run <= 1'b0;
        pass_finished <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    ptag_row[1] <= pass_row;
    for (index = 2; index <= P_SUM; index = index + 1) begin
      ptag_row[index] <= ptag_row[index-1];
    end
  end

  // q_(j-1) and q_j from the row, v from the registers
  wire [127:0] entry_row;
  wire [4:0]   entry_index = burst_active ? burst_row : ptag_row[P_DATA];

  assign entry_row = {slot[{2'd3, entry_index}], slot[{2'd2, entry_index}], slot[{2'd1, entry_index}], slot[{2'd0, entry_index}]};

  wire [1:0]  field_update = pass_j[1:0] - 2'd1;
  wire [31:0] q_update = bas_rdata[32*field_update +: 32];
  wire [31:0] q_dot_now = bas_rdata[32*pass_j[1:0] +: 32];

  reg [31:0] q_dot [P_DATA+1:P_DOT];

  always @(posedge clk) begin
    q_dot[P_DATA+1] <= q_dot_now;
    for (index = P_DATA + 2; index <= P_DOT; index = index + 1) begin
      q_dot[index] <= q_dot[index-1];
    end
  end

  assign pass_projection_ready = pass_finished && !pass_load && (pass_j != 3'd4);

  wire pass_update_issue = ptag_valid[P_DATA] && !pass_load;
  wire pass_dot_issue = ptag_valid[P_DOT] && !pass_load && (pass_j != 3'd4);
  wire pass_result = ptag_valid[P_UPDATE] && !pass_load;
  wire pass_sum = ptag_valid[P_SUM] && !pass_load && (pass_j != 3'd4);

  // updated entries, held for the dot
  reg [31:0] pass_v [0:3];

  wire [127:0] pass_v_next;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_pass_round
      assign pass_v_next[32*lane +: 32] = {sat16(shr15(lane_acc_q[40*lane +: 40])), sat16(shr15(lane_acc_i[40*lane +: 40]))};
    end
  endgenerate

  always @(posedge clk) begin
    for (index = 0; index < 4; index = index + 1) begin
      if (pass_result) begin
        pass_v[index] <= pass_v_next[32*index +: 32];
      end
    end
  end

  // sums of the dots, started at the rounding half
  reg  [39:0] pass_sum_i [0:3];
  reg  [39:0] pass_sum_q [0:3];

  always @(posedge clk) begin
    for (index = 0; index < 4; index = index + 1) begin
      if (pass_begin) begin
        pass_sum_i[index] <= HALF_LSB15;
        pass_sum_q[index] <= HALF_LSB15;
      end else if (pass_sum) begin
        pass_sum_i[index] <= pass_sum_i[index] + lane_acc_i[40*(DOT_LANE+index) +: 40];
        pass_sum_q[index] <= pass_sum_q[index] + lane_acc_q[40*(DOT_LANE+index) +: 40];
      end
    end
  end

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_projection
      assign pass_projection[32*lane +: 32] = {16'd0 - sat16(shr15(pass_sum_q[lane])), 16'd0 - sat16(shr15(pass_sum_i[lane]))};
    end
  endgenerate

  // pass lane commands: updates on lanes 0..3, dots on lanes DOT_LANE..DOT_LANE+3
  wire [LANES-1:0]    pass_valid;
  wire [2*LANES-1:0]  pass_op;
  wire [32*LANES-1:0] pass_a;
  wire [32*LANES-1:0] pass_b;
  wire [LANES-1:0]    pass_conj;
  wire [40*LANES-1:0] pass_preload_i;
  wire [40*LANES-1:0] pass_preload_q;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_pass
      wire        update_lane = (lane < 4) && pass_update_issue;
      wire        dot_lane = (lane >= DOT_LANE) && (lane < DOT_LANE + 4) && pass_dot_issue;
      wire [1:0]  update_column = lane[1:0];
      localparam integer DOT_COLUMN = (lane >= DOT_LANE) ? (lane - DOT_LANE) % 4 : 0;
      wire [1:0]  dot_column = DOT_COLUMN[1:0];
      wire [31:0] v_entry = entry_row[32*update_column +: 32];
      wire [31:0] factor = (pass_j == 3'd0) ? 32'd0 : neg_projection[update_column];
      wire [31:0] dot_v = pass_v[dot_column];

      assign pass_valid[lane] = update_lane || dot_lane;
      assign pass_op[2*lane +: 2] = update_lane ? OP_LOAD : (dot_lane ? OP_CLR : 2'd0);
      assign pass_a[32*lane +: 32] = update_lane ? factor : (dot_lane ? dot_v : 32'd0);
      assign pass_b[32*lane +: 32] = update_lane ? q_update : (dot_lane ? q_dot[P_DOT] : 32'd0);
      assign pass_conj[lane] = dot_lane;
      assign pass_preload_i[40*lane +: 40] = update_lane ? widen15(v_entry[15:0]) : 40'd0;
      assign pass_preload_q[40*lane +: 40] = update_lane ? widen15(v_entry[31:16]) : 40'd0;
    end
  endgenerate

  // Lane commands leave from registers, so the slot multiplexers do not meet
  // the router's OR in one cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= {LANES{1'b0}};
      lane_op <= {2*LANES{1'b0}};
      lane_a <= {32*LANES{1'b0}};
      lane_b <= {32*LANES{1'b0}};
      lane_conj <= {LANES{1'b0}};
      lane_preload_i <= {40*LANES{1'b0}};
      lane_preload_q <= {40*LANES{1'b0}};
    end else begin
      lane_valid <= kernel_valid | pass_valid;
      lane_op <= kernel_op | pass_op;
      lane_a <= kernel_a | pass_a;
      lane_b <= kernel_b | pass_b;
      lane_conj <= kernel_conj | pass_conj;
      lane_preload_i <= kernel_preload_i | pass_preload_i;
      lane_preload_q <= kernel_preload_q | pass_preload_q;
    end
  end

  assign lane_pshift = {2*LANES{1'b0}};

  // ---------------------------------------------------------------------------
  // column register writes: every entry takes its slot's bus of lane n mod LANES,
  // so each register bit sees one data input
  wire        entry_write = (ptag_valid[P_DATA] && pass_load) || pass_result;
  wire [4:0]  entry_bin = pass_load ? ptag_row[P_DATA] : ptag_row[P_UPDATE];
  wire [3:0]  entry_slots = pass_load ? 4'hf : pass_mask;
  wire        dft_write = issue && (job_kind == JOB_DFT);

  reg [31:0] write_bus [0:4*LANES-1];
  reg        write_enable [0:127];

  integer bus_slot;
  integer bus_lane;
  /* verilator lint_off UNUSEDSIGNAL */
  integer entry_slot;
  integer entry_batch;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(*) begin
    for (index = 0; index < 4 * LANES; index = index + 1) begin
      bus_slot = index / LANES;
      bus_lane = index % LANES;
      if (lane_result && (tag_v[LANE_LATENCY] == bus_slot[1:0])) begin
        write_bus[index] = kernel_result[32*bus_lane +: 32];
      end else if (dft_write && (job_v == bus_slot[1:0])) begin
        write_bus[index] = dft_value[32*bus_lane +: 32];
      end else if (pass_load) begin
        write_bus[index] = bas_rdata[32*bus_slot +: 32];
      end else begin
        write_bus[index] = pass_v_next[32*bus_slot +: 32];
      end
    end
    for (index = 0; index < 128; index = index + 1) begin
      entry_slot = index / 32;
      entry_batch = (index % 32) / LANES;
      write_enable[index] = (lane_result && (tag_v[LANE_LATENCY] == entry_slot[1:0]) && (tag_batch[LANE_LATENCY] == entry_batch[2:0]))
                          || (dft_write && (job_v == entry_slot[1:0]) && (batch == entry_batch[2:0]))
                          || (entry_write && entry_slots[entry_slot] && (entry_bin == index[4:0]));
    end
  end

  always @(posedge clk) begin
    for (index = 0; index < 128; index = index + 1) begin
      if (write_enable[index]) begin
        slot[index] <= write_bus[LANES * (index / 32) + (index % 32) % LANES];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // bursts: 32 full rows of the group, started by the first scaled batch
  reg       burst_counting;
  reg [7:0] gap;
  reg       burst_seen;

  wire burst_write = burst_active;

  always @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_pending <= 1'b0;
      burst_row <= 5'd0;
      bursts <= 4'd0;
    end else begin
      if (phase_start_load) begin
        bursts <= 4'd0;
      end
      if (issue && (job_kind == JOB_SCALE) && (batch == 3'd0)) begin
        burst_pending <= 1'b1;
      end
      if (scale_first) begin
        burst_pending <= 1'b0;
        burst_active <= 1'b1;
        burst_row <= 5'd0;
      end else if (burst_active) begin
        burst_row <= burst_row + 5'd1;
        if (burst_row == 5'd31) begin
          burst_active <= 1'b0;
          bursts <= bursts + 4'd1;
        end
      end
    end
  end

  // memory requests, registered
  always @(posedge clk) begin
    if (!rst_n) begin
      bas_ce <= 1'b0;
      bas_we <= 1'b0;
      bas_addr <= 8'd0;
      bas_wdata <= 128'd0;
    end else begin
      bas_ce <= burst_write || pass_issue;
      bas_we <= burst_write;
      if (burst_write) begin
        bas_addr <= {2'd0, burst_row, group};
        bas_wdata <= entry_row;
      end else if (pass_issue) begin
        bas_addr <= {2'd0, pass_row, pass_load ? group : 1'b0};
        bas_wdata <= 128'd0;
      end else begin
        bas_addr <= 8'd0;
        bas_wdata <= 128'd0;
      end
    end
  end

  // gap from the last row of one column to the first row of the next, as presented
  always @(posedge clk) begin
    if (!rst_n) begin
      gap <= 8'd0;
      gap_max <= 8'd0;
      burst_counting <= 1'b0;
      burst_seen <= 1'b0;
    end else begin
      if (phase_start_load) begin
        gap_max <= 8'd0;
        burst_seen <= 1'b0;
        burst_counting <= 1'b0;
      end
      if (burst_counting && (gap != 8'd255)) begin
        gap <= gap + 8'd1;
      end
      if (bas_we && (bas_addr[5:1] == 5'd31)) begin
        burst_counting <= 1'b1;
        burst_seen <= 1'b1;
        gap <= 8'd1;
      end
      if (bas_we && (bas_addr[5:1] == 5'd0) && burst_seen && burst_counting) begin
        burst_counting <= 1'b0;
        if (gap > gap_max) begin
          gap_max <= gap;
        end
      end
    end
  end

  // unused shared ports
  assign breg_row_addr = 5'd0;
  assign breg_col_addr = 3'd0;
  assign hop_rd_en = 1'b0;
  assign hop_rd_addr = 7'd0;
  assign est_ce = 1'b0;
  assign est_we = 1'b0;
  assign est_addr = 8'd0;
  assign est_wdata = 192'd0;
  assign cov_ce = 1'b0;
  assign cov_we = 1'b0;
  assign cov_addr = 8'd0;
  assign cov_wdata = 128'd0;

endmodule

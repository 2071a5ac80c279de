// Runs the slice one hop at a time. The sequencer is a phase table walked in
// order: start basis, fit, align and stitch, covariance, subspace iteration,
// Gram-Schmidt, reference transform, reference solve and the user state
// write. A user without valid state first gets the DFT start basis written
// into its 64 basis rows. The fit and the reference transform both write the
// estimates memory, so each waits until the record there has been read out.
// An all-zero hop ends after its stitch and leaves the user's state as it
// was, and the reference solve runs only while the user's mask is not full.
module csir_sequencer (
  input  wire         clk,
  input  wire         rst_n,

  // committed hops
  input  wire         queue_valid,
  input  wire         queue_half,
  input  wire [2:0]   queue_user,
  input  wire [1:0]   queue_index,
  input  wire         queue_restart,
  input  wire         queue_zero,
  output wire         queue_pop,

  input  wire [15:0]  cfg_lambda,
  input  wire [15:0]  cfg_eps,
  input  wire [15:0]  cfg_delta,

  // user state, read at the queue head
  input  wire         state_valid,
  input  wire [3:0]   state_seen,
  input  wire [3:0]   state_exp,
  input  wire [15:0]  state_max_diag,
  output wire         state_clear_en,
  output reg          state_wr_en,
  output wire [3:0]   state_wr_seen,

  // the hop in progress
  output reg  [2:0]   hop_user,
  output reg  [1:0]   hop_index,
  output reg          hop_half,
  output reg          hop_user_valid,
  output reg  [3:0]   hop_seen,
  output reg  [3:0]   hop_exp,
  output reg  [15:0]  hop_max_diag,
  output reg  [15:0]  hop_lambda,
  output reg  [15:0]  hop_eps,
  output reg  [15:0]  hop_delta,
  output reg  [15:0]  hop_p_i,
  output reg  [15:0]  hop_p_q,

  // start basis
  output wire         bas_ce,
  output wire         bas_we,
  output wire [7:0]   bas_addr,
  output wire [127:0] bas_wdata,

  // engines
  output reg          fit_start,
  output wire         fit_reference_solve,
  input  wire         fit_done,
  input  wire [15:0]  fit_p_i,
  input  wire [15:0]  fit_p_q,
  output reg          align_start,
  input  wire         align_done,
  input  wire         align_samples_done,
  output reg          cov_start,
  input  wire         cov_done,
  input  wire [3:0]   cov_exp,
  input  wire [15:0]  cov_max_diag,
  output reg          subspace_start,
  input  wire         subspace_done,
  output reg          gs_start,
  input  wire         gs_done,
  input  wire         gs_degenerate,
  input  wire [7:0]   gs_gap_max,
  output reg          ref_start,
  input  wire         ref_done,
  output wire [5:0]   engine_active,

  // ping-pong half and record
  output wire         release_en,
  output wire         release_half,
  input  wire         egress_busy,
  output reg          egress_start,

  output reg          sts_hop_done,
  output reg          sts_degenerate,
  output reg  [7:0]   sts_gs_gap
);

  localparam [3:0] PHASE_IDLE       = 4'd0;
  localparam [3:0] PHASE_LOAD       = 4'd1;
  localparam [3:0] PHASE_FIT_WAIT   = 4'd2;
  localparam [3:0] PHASE_FIT        = 4'd3;
  localparam [3:0] PHASE_ALIGN      = 4'd4;
  localparam [3:0] PHASE_COV        = 4'd5;
  localparam [3:0] PHASE_SUBSPACE   = 4'd6;
  localparam [3:0] PHASE_GS         = 4'd7;
  localparam [3:0] PHASE_REF_WAIT   = 4'd8;
  localparam [3:0] PHASE_REF        = 4'd9;
  localparam [3:0] PHASE_SOLVE      = 4'd10;
  localparam [3:0] PHASE_FINISH     = 4'd11;

  reg [3:0] phase;
  reg [5:0] load_count;
  reg [7:0] gap_max;
  reg       hop_zero;

  wire load_last = (load_count == 6'd63);

  assign queue_pop = (phase == PHASE_IDLE) && queue_valid;

  // running engine, in the order fit, align, cov, subspace, Gram-Schmidt, reference
  assign engine_active[0] = (phase == PHASE_FIT) || (phase == PHASE_SOLVE);
  assign engine_active[1] = (phase == PHASE_ALIGN);
  assign engine_active[2] = (phase == PHASE_COV);
  assign engine_active[3] = (phase == PHASE_SUBSPACE);
  assign engine_active[4] = (phase == PHASE_GS);
  assign engine_active[5] = (phase == PHASE_REF);
  assign state_clear_en = queue_pop && queue_restart;
  assign release_en = align_samples_done;
  assign release_half = hop_half;

  // the fit engine's second run of a first round, taken with its start
  assign fit_reference_solve = (phase == PHASE_SOLVE);

  // the hop indices measured once this hop is done
  assign state_wr_seen = hop_seen | (4'd1 << hop_index);

  wire first_round = (state_wr_seen != 4'b1111);

  // Phase table. The fit and the reference transform wait on egress_busy
  // alone: egress_start leaves two cycles before the next hop can start, and
  // the reader is busy from the cycle after it.
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      fit_start <= 1'b0;
      align_start <= 1'b0;
      cov_start <= 1'b0;
      subspace_start <= 1'b0;
      gs_start <= 1'b0;
      ref_start <= 1'b0;
      egress_start <= 1'b0;
      state_wr_en <= 1'b0;
      sts_hop_done <= 1'b0;
    end else begin
      fit_start <= 1'b0;
      align_start <= 1'b0;
      cov_start <= 1'b0;
      subspace_start <= 1'b0;
      gs_start <= 1'b0;
      ref_start <= 1'b0;
      egress_start <= 1'b0;
      state_wr_en <= 1'b0;
      sts_hop_done <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (queue_valid) begin
            if (!state_valid || queue_restart) begin
              phase <= PHASE_LOAD;
            end else if (egress_busy) begin
              phase <= PHASE_FIT_WAIT;
            end else begin
              phase <= PHASE_FIT;
              fit_start <= 1'b1;
            end
          end
        end
        PHASE_LOAD: begin
          if (load_last) begin
            if (egress_busy) begin
              phase <= PHASE_FIT_WAIT;
            end else begin
              phase <= PHASE_FIT;
              fit_start <= 1'b1;
            end
          end
        end
        PHASE_FIT_WAIT: begin
          if (!egress_busy) begin
            phase <= PHASE_FIT;
            fit_start <= 1'b1;
          end
        end
        PHASE_FIT: begin
          if (fit_done) begin
            phase <= PHASE_ALIGN;
            align_start <= 1'b1;
          end
        end
        PHASE_ALIGN: begin
          if (align_done) begin
            egress_start <= 1'b1;
            if (hop_zero) begin
              phase <= PHASE_FINISH;
            end else begin
              phase <= PHASE_COV;
              cov_start <= 1'b1;
            end
          end
        end
        PHASE_COV: begin
          if (cov_done) begin
            phase <= PHASE_SUBSPACE;
            subspace_start <= 1'b1;
          end
        end
        PHASE_SUBSPACE: begin
          if (subspace_done) begin
            phase <= PHASE_GS;
            gs_start <= 1'b1;
          end
        end
        PHASE_GS: begin
          if (gs_done) begin
            if (egress_busy) begin
              phase <= PHASE_REF_WAIT;
            end else begin
              phase <= PHASE_REF;
              ref_start <= 1'b1;
            end
          end
        end
        PHASE_REF_WAIT: begin
          if (!egress_busy) begin
            phase <= PHASE_REF;
            ref_start <= 1'b1;
          end
        end
        PHASE_REF: begin
          if (ref_done) begin
            if (first_round) begin
              phase <= PHASE_SOLVE;
              fit_start <= 1'b1;
            end else begin
              phase <= PHASE_FINISH;
              state_wr_en <= 1'b1;
            end
          end
        end
        PHASE_SOLVE: begin
          if (fit_done) begin
            phase <= PHASE_FINISH;
            state_wr_en <= 1'b1;
          end
        end
        PHASE_FINISH: begin
          phase <= PHASE_IDLE;
          sts_hop_done <= 1'b1;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // hop context, sampled when the hop leaves the queue
  always @(posedge clk) begin
    if (queue_pop) begin
      hop_user <= queue_user;
      hop_index <= queue_index;
      hop_half <= queue_half;
      hop_zero <= queue_zero;
      hop_user_valid <= state_valid && !queue_restart;
      hop_seen <= (state_valid && !queue_restart) ? state_seen : 4'd0;
      hop_exp <= state_exp;
      hop_max_diag <= state_max_diag;
      hop_lambda <= cfg_lambda;
      hop_eps <= cfg_eps;
      hop_delta <= cfg_delta;
    end else if (cov_done) begin
      hop_exp <= cov_exp;
      hop_max_diag <= cov_max_diag;
    end
  end

  // the fit's phase, for the stitch
  always @(posedge clk) begin
    if (fit_done) begin
      hop_p_i <= fit_p_i;
      hop_p_q <= fit_p_q;
    end
  end

  // Start basis, one row a cycle: bin n, columns 4g..4g+3 at row 2n + g
  always @(posedge clk) begin
    if (phase == PHASE_LOAD) begin
      load_count <= load_count + 6'd1;
    end else begin
      load_count <= 6'd0;
    end
  end

  wire         load_write = (phase == PHASE_LOAD);
  wire [4:0]   dft_bin = load_count[5:1];
  wire         dft_group = load_count[0];
  wire [127:0] dft_row;

  // four twiddles per row: F[n][k] = T[(n * k) mod 32], k = 4g + j
  genvar entry;

  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_twiddle
      wire [2:0] column = {dft_group, entry[1:0]};
      wire [4:0] product = dft_bin * {2'b00, column};

      csir_dft_rom u_rom (
        .index   (product[4:0]),
        .twiddle (dft_row[32*entry +: 32])
      );
    end
  endgenerate

  assign bas_ce = load_write;
  assign bas_we = load_write;
  assign bas_addr = load_write ? {2'b00, load_count} : 8'd0;
  assign bas_wdata = load_write ? dft_row : 128'd0;

  // Gram-Schmidt status
  always @(posedge clk) begin
    if (!rst_n) begin
      sts_degenerate <= 1'b0;
    end else begin
      sts_degenerate <= gs_degenerate;
    end
  end

  // A hop without Gram-Schmidt, an all-zero one, reports a gap of zero.
  always @(posedge clk) begin
    if (!rst_n) begin
      gap_max <= 8'd0;
      sts_gs_gap <= 8'd0;
    end else begin
      if (queue_pop) begin
        gap_max <= 8'd0;
      end else if (gs_done) begin
        gap_max <= gs_gap_max;
      end
      if (phase == PHASE_FINISH) begin
        sts_gs_gap <= gap_max;
      end
    end
  end

endmodule

// Runs the slice one hop at a time. The sequencer is a phase table walked in
// order: start basis, fit, wait for the previous record to leave, align and
// stitch, covariance, subspace iteration, Gram-Schmidt, reference update and
// the user state write. A user without valid state first gets the DFT start
// basis written into its 64 basis rows, so that every engine reads B from
// the basis memory. Every other phase starts its engine with a one-cycle
// pulse and waits for its done.
module csir_sequencer (
  input  wire         clk,
  input  wire         rst_n,

  // committed hops
  input  wire         queue_valid,
  input  wire         queue_half,
  input  wire [2:0]   queue_user,
  input  wire [1:0]   queue_index,
  input  wire         queue_restart,
  output wire         queue_pop,

  input  wire [15:0]  cfg_lambda,
  input  wire [15:0]  cfg_eps,
  input  wire [15:0]  cfg_delta,

  // user state, read at the queue head
  input  wire         state_valid,
  input  wire [3:0]   state_exp,
  input  wire [15:0]  state_max_diag,
  output wire         state_clear_en,
  output reg          state_wr_en,

  // the hop in progress
  output reg  [2:0]   hop_user,
  output reg  [1:0]   hop_index,
  output reg          hop_half,
  output reg          hop_user_valid,
  output reg  [3:0]   hop_exp,
  output reg  [15:0]  hop_max_diag,
  output reg  [15:0]  hop_lambda,
  output reg  [15:0]  hop_eps,
  output reg  [15:0]  hop_delta,
  output reg  [39:0]  hop_rho_i,
  output reg  [39:0]  hop_rho_q,

  // start basis
  output wire         bas_ce,
  output wire         bas_we,
  output wire [7:0]   bas_addr,
  output wire [127:0] bas_wdata,

  // engines
  output reg          fit_start,
  input  wire         fit_done,
  input  wire [39:0]  fit_rho_i,
  input  wire [39:0]  fit_rho_q,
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

  localparam [3:0] PHASE_IDLE     = 4'd0;
  localparam [3:0] PHASE_LOAD     = 4'd1;
  localparam [3:0] PHASE_FIT      = 4'd2;
  localparam [3:0] PHASE_DRAIN    = 4'd3;
  localparam [3:0] PHASE_ALIGN    = 4'd4;
  localparam [3:0] PHASE_COV      = 4'd5;
  localparam [3:0] PHASE_SUBSPACE = 4'd6;
  localparam [3:0] PHASE_GS       = 4'd7;
  localparam [3:0] PHASE_REF      = 4'd8;
  localparam [3:0] PHASE_FINISH   = 4'd9;

  reg [3:0] phase;
  reg [5:0] load_count;
  reg [7:0] gap_max;

  wire load_last = (load_count == 6'd63);

  assign queue_pop = (phase == PHASE_IDLE) && queue_valid;

  // running engine, in the order fit, align, cov, subspace, Gram-Schmidt, reference
  assign engine_active[0] = (phase == PHASE_FIT);
  assign engine_active[1] = (phase == PHASE_ALIGN);
  assign engine_active[2] = (phase == PHASE_COV);
  assign engine_active[3] = (phase == PHASE_SUBSPACE);
  assign engine_active[4] = (phase == PHASE_GS);
  assign engine_active[5] = (phase == PHASE_REF);
  assign state_clear_en = queue_pop && queue_restart;
  assign release_en = align_samples_done;
  assign release_half = hop_half;

  // phase table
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
            if (state_valid && !queue_restart) begin
              phase <= PHASE_FIT;
              fit_start <= 1'b1;
            end else begin
              phase <= PHASE_LOAD;
            end
          end
        end
        PHASE_LOAD: begin
          if (load_last) begin
            phase <= PHASE_FIT;
            fit_start <= 1'b1;
          end
        end
        PHASE_FIT: begin
          if (fit_done) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (!egress_busy) begin
            phase <= PHASE_ALIGN;
            align_start <= 1'b1;
          end
        end
        PHASE_ALIGN: begin
          if (align_done) begin
            phase <= PHASE_COV;
            egress_start <= 1'b1;
            cov_start <= 1'b1;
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
            phase <= PHASE_REF;
            ref_start <= 1'b1;
          end
        end
        PHASE_REF: begin
          if (ref_done) begin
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
      hop_user_valid <= state_valid && !queue_restart;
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

  always @(posedge clk) begin
    if (fit_done) begin
      hop_rho_i <= fit_rho_i;
      hop_rho_q <= fit_rho_q;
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

  always @(posedge clk) begin
    if (!rst_n) begin
      gap_max <= 8'd0;
      sts_gs_gap <= 8'd0;
    end else begin
      if (gs_done) begin
        gap_max <= gs_gap_max;
      end
      if (state_wr_en) begin
        sts_gs_gap <= gap_max;
      end
    end
  end

endmodule

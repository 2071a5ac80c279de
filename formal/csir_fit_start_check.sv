// Fit start from the sequencer: the fit is idle whenever start is high
module csir_fit_start_check (
  input wire         clk,
  input wire         rst_n,

  // sequencer inputs
  input wire         queue_valid,
  input wire         queue_half,
  input wire [2:0]   queue_user,
  input wire [1:0]   queue_index,
  input wire         queue_restart,
  input wire         queue_zero,
  input wire [15:0]  cfg_lambda,
  input wire [15:0]  cfg_eps,
  input wire [15:0]  cfg_delta,
  input wire         state_valid,
  input wire [3:0]   state_seen,
  input wire [3:0]   state_exp,
  input wire [15:0]  state_max_diag,
  input wire         align_done,
  input wire         align_samples_done,
  input wire         cov_done,
  input wire [3:0]   cov_exp,
  input wire [15:0]  cov_max_diag,
  input wire         subspace_done,
  input wire         gs_done,
  input wire         gs_degenerate,
  input wire [7:0]   gs_gap_max,
  input wire         ref_done,
  input wire         egress_busy,

  // fit inputs
  input wire [159:0] lane_acc_i,
  input wire [159:0] lane_acc_q,
  input wire [42:0]  tree_sum_i,
  input wire [42:0]  tree_sum_q,
  input wire         rsq_out_valid,
  input wire [15:0]  rsq_m,
  input wire [5:0]   rsq_k,
  input wire         rsq_zero,
  input wire [95:0]  hop_rd_data,
  input wire [191:0] est_rdata,
  input wire         est_grant,
  input wire [127:0] cov_rdata,
  input wire [127:0] bas_rdata
);

  wire        fit_start;
  wire        fit_reference_solve;
  wire        fit_done;
  wire [15:0] fit_p_i;
  wire [15:0] fit_p_q;
  wire [2:0]  hop_user;
  wire [1:0]  hop_index;
  wire        hop_half;
  wire        hop_user_valid;
  wire [3:0]  hop_seen;
  wire [3:0]  hop_exp;
  wire [15:0] hop_max_diag;
  wire [15:0] hop_lambda;
  wire [15:0] hop_eps;
  wire [15:0] hop_delta;

  csir_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .queue_valid        (queue_valid),
    .queue_half         (queue_half),
    .queue_user         (queue_user),
    .queue_index        (queue_index),
    .queue_restart      (queue_restart),
    .queue_zero         (queue_zero),
    .queue_pop          (),
    .cfg_lambda         (cfg_lambda),
    .cfg_eps            (cfg_eps),
    .cfg_delta          (cfg_delta),
    .state_valid        (state_valid),
    .state_seen         (state_seen),
    .state_exp          (state_exp),
    .state_max_diag     (state_max_diag),
    .state_clear_en     (),
    .state_wr_en        (),
    .state_wr_seen      (),
    .hop_user           (hop_user),
    .hop_index          (hop_index),
    .hop_half           (hop_half),
    .hop_user_valid     (hop_user_valid),
    .hop_seen           (hop_seen),
    .hop_exp            (hop_exp),
    .hop_max_diag       (hop_max_diag),
    .hop_lambda         (hop_lambda),
    .hop_eps            (hop_eps),
    .hop_delta          (hop_delta),
    .hop_p_i            (),
    .hop_p_q            (),
    .bas_ce             (),
    .bas_we             (),
    .bas_addr           (),
    .bas_wdata          (),
    .fit_start          (fit_start),
    .fit_reference_solve (fit_reference_solve),
    .fit_done           (fit_done),
    .fit_p_i            (fit_p_i),
    .fit_p_q            (fit_p_q),
    .align_start        (),
    .align_done         (align_done),
    .align_samples_done (align_samples_done),
    .cov_start          (),
    .cov_done           (cov_done),
    .cov_exp            (cov_exp),
    .cov_max_diag       (cov_max_diag),
    .subspace_start     (),
    .subspace_done      (subspace_done),
    .gs_start           (),
    .gs_done            (gs_done),
    .gs_degenerate      (gs_degenerate),
    .gs_gap_max         (gs_gap_max),
    .ref_start          (),
    .ref_done           (ref_done),
    .engine_active      (),
    .release_en         (),
    .release_half       (),
    .egress_busy        (egress_busy),
    .egress_start       (),
    .sts_hop_done       (),
    .sts_degenerate     (),
    .sts_gs_gap         ()
  );

  csir_fit #(
    .LANES (4)
  ) u_fit (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (fit_start),
    .reference_solve (fit_reference_solve),
    .done           (fit_done),
    .p_i            (fit_p_i),
    .p_q            (fit_p_q),
    .hop_user       (hop_user),
    .hop_index      (hop_index),
    .user_valid     (hop_user_valid),
    .user_seen      (hop_seen),
    .user_exp       (hop_exp),
    .user_max_diag  (hop_max_diag),
    .cfg_lambda     (hop_lambda),
    .cfg_eps        (hop_eps),
    .cfg_delta      (hop_delta),
    .half           (hop_half),
    .lane_valid     (),
    .lane_op        (),
    .lane_a         (),
    .lane_b         (),
    .lane_conj      (),
    .lane_preload_i (),
    .lane_preload_q (),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .tree_sum_i     (tree_sum_i),
    .tree_sum_q     (tree_sum_q),
    .rsq_valid      (),
    .rsq_x          (),
    .rsq_out_valid  (rsq_out_valid),
    .rsq_m          (rsq_m),
    .rsq_k          (rsq_k),
    .rsq_zero       (rsq_zero),
    .hop_rd_en      (),
    .hop_rd_addr    (),
    .hop_rd_data    (hop_rd_data),
    .est_ce         (),
    .est_we         (),
    .est_addr       (),
    .est_wdata      (),
    .est_rdata      (est_rdata),
    .est_grant      (est_grant),
    .cov_ce         (),
    .cov_we         (),
    .cov_addr       (),
    .cov_wdata      (),
    .cov_rdata      (cov_rdata),
    .bas_ce         (),
    .bas_we         (),
    .bas_addr       (),
    .bas_wdata      (),
    .bas_rdata      (bas_rdata)
  );

endmodule

// the claim, inside the fit
module csir_fit_idle_check (
  input wire       clk,
  input wire       rst_n,
  input wire       start,
  input wire [2:0] phase
);

  // power-up is free and the first cycle resets
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      first_reset: assume (!rst_n);
    end
  end

  always @(*) begin
    if (started && start) begin
      start_idle: assert (phase == 3'd0);
    end
  end

endmodule

bind csir_fit csir_fit_idle_check u_idle_check (
  .clk   (clk),
  .rst_n (rst_n),
  .start (start),
  .phase (phase)
);

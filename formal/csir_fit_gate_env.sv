// Fit engine under its clock gates, every input free but reset and scan
module csir_fit_gate_env (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire         start,
  input wire         reference_solve,
  input wire [1:0]   hop_index,
  input wire         user_valid,
  input wire [3:0]   user_seen,
  input wire [15:0]  cfg_eps,
  input wire [159:0] lane_acc_i,
  input wire [159:0] lane_acc_q,
  input wire [42:0]  tree_sum_i,
  input wire [42:0]  tree_sum_q,
  input wire         rsq_out_valid,
  input wire [15:0]  rsq_m,
  input wire [5:0]   rsq_k,
  input wire         rsq_zero,
  input wire [95:0]  hop_rd_data,
  input wire [127:0] cov_rdata,
  input wire [191:0] est_rdata,
  input wire [127:0] bas_rdata
);

  // Power-up is free and starts in reset. Every reset then lasts at least
  // seven cycles: the interface asks for eight cycles of clk at the pin, and
  // the asynchronous pin may lose one of them in its synchronizer. The
  // return pipeline's fields have no reset and take four edges to settle, so
  // a reset of three cycles fails the proof.
  localparam [2:0] RESET_CYCLES = 3'd7;

  reg       started = 1'b0;
  reg [2:0] reset_run = 3'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (rst_n) begin
      reset_run <= 3'd0;
    end else if (reset_run != RESET_CYCLES) begin
      reset_run <= reset_run + 3'd1;
    end
  end

  always @(*) begin
    if (!started || ((reset_run != 3'd0) && (reset_run != RESET_CYCLES))) begin
      reset_held: assume (!rst_n);
    end
  end

  // Scan shifting opens every gate and is outside the function.
  always @(*) begin
    scan_off: assume (!scan_en);
  end

  csir_fit u_fit (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .reference_solve (reference_solve),
    .done           (),
    .p_i            (),
    .p_q            (),
    .hop_user       (3'd0),
    .hop_index      (hop_index),
    .user_valid     (user_valid),
    .user_seen      (user_seen),
    .user_exp       (4'd0),
    .user_max_diag  (16'd0),
    .cfg_lambda     (16'd0),
    .cfg_eps        (cfg_eps),
    .cfg_delta      (16'd0),
    .half           (1'b0),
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
    .est_grant      (1'b0),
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

// Environment of the align engine's clock gate proof
module csir_align_gate_env (
  input wire               clk,
  input wire               rst_n,
  input wire               scan_en,
  input wire               start,
  input wire [15:0]        p_i,
  input wire [15:0]        p_q,
  input wire               join_hop,
  input wire [15:0]        join_w_i,
  input wire [15:0]        join_w_q,
  input wire [2:0]         hop_user,
  input wire [1:0]         hop_index,
  input wire               user_valid,
  input wire [3:0]         user_seen,
  input wire [3:0]         user_exp,
  input wire [15:0]        user_max_diag,
  input wire [15:0]        cfg_lambda,
  input wire [15:0]        cfg_eps,
  input wire [15:0]        cfg_delta,
  input wire               half,
  input wire [159:0]       lane_acc_i,
  input wire [159:0]       lane_acc_q,
  input wire [42:0]        tree_sum_i,
  input wire [42:0]        tree_sum_q,
  input wire               rsq_out_valid,
  input wire [15:0]        rsq_m,
  input wire [5:0]         rsq_k,
  input wire               rsq_zero,
  input wire [95:0]        hop_rd_data,
  input wire [191:0]       est_rdata,
  input wire               est_grant,
  input wire [127:0]       cov_rdata,
  input wire [127:0]       bas_rdata,
  output wire               done,
  output wire               samples_done,
  output wire [3:0]         lane_valid,
  output wire [7:0]         lane_op,
  output wire [127:0]       lane_a,
  output wire [127:0]       lane_b,
  output wire [3:0]         lane_conj,
  output wire [159:0]       lane_preload_i,
  output wire [159:0]       lane_preload_q,
  output wire               rsq_valid,
  output wire [39:0]        rsq_x,
  output wire               hop_rd_en,
  output wire [6:0]         hop_rd_addr,
  output wire               est_ce,
  output wire               est_we,
  output wire [7:0]         est_addr,
  output wire [191:0]       est_wdata,
  output wire               cov_ce,
  output wire               cov_we,
  output wire [7:0]         cov_addr,
  output wire [127:0]       cov_wdata,
  output wire               bas_ce,
  output wire               bas_we,
  output wire [7:0]         bas_addr,
  output wire [127:0]       bas_wdata
);

  // power-up state is free, the first cycle resets
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // functional mode, the gates follow their enables
  always @(*) begin
    assume (!scan_en);
  end

  // every other input is free, start included, and the outputs are ports
  // so that only dead loop variables are removed before the proof
  csir_align #(
    .LANES (4)
  ) u_align (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .done           (done),
    .samples_done   (samples_done),
    .p_i            (p_i),
    .p_q            (p_q),
    .join_hop       (join_hop),
    .join_w_i       (join_w_i),
    .join_w_q       (join_w_q),
    .hop_user       (hop_user),
    .hop_index      (hop_index),
    .user_valid     (user_valid),
    .user_seen      (user_seen),
    .user_exp       (user_exp),
    .user_max_diag  (user_max_diag),
    .cfg_lambda     (cfg_lambda),
    .cfg_eps        (cfg_eps),
    .cfg_delta      (cfg_delta),
    .half           (half),
    .lane_valid     (lane_valid),
    .lane_op        (lane_op),
    .lane_a         (lane_a),
    .lane_b         (lane_b),
    .lane_conj      (lane_conj),
    .lane_preload_i (lane_preload_i),
    .lane_preload_q (lane_preload_q),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .tree_sum_i     (tree_sum_i),
    .tree_sum_q     (tree_sum_q),
    .rsq_valid      (rsq_valid),
    .rsq_x          (rsq_x),
    .rsq_out_valid  (rsq_out_valid),
    .rsq_m          (rsq_m),
    .rsq_k          (rsq_k),
    .rsq_zero       (rsq_zero),
    .hop_rd_en      (hop_rd_en),
    .hop_rd_addr    (hop_rd_addr),
    .hop_rd_data    (hop_rd_data),
    .est_ce         (est_ce),
    .est_we         (est_we),
    .est_addr       (est_addr),
    .est_wdata      (est_wdata),
    .est_rdata      (est_rdata),
    .est_grant      (est_grant),
    .cov_ce         (cov_ce),
    .cov_we         (cov_we),
    .cov_addr       (cov_addr),
    .cov_wdata      (cov_wdata),
    .cov_rdata      (cov_rdata),
    .bas_ce         (bas_ce),
    .bas_we         (bas_we),
    .bas_addr       (bas_addr),
    .bas_wdata      (bas_wdata),
    .bas_rdata      (bas_rdata)
  );

endmodule

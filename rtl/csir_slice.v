// One hardened slice of the reconstructor, serving eight local users. Hops
// arrive on hop_ into the ping-pong memory, the sequencer runs each queued
// hop through the phase engines on shared MAC lanes, and the finished record
// leaves on est_ under credit. Every data port is registered at the slice
// edge, and the lanes of idle engines are clock gated.
module csir_slice #(
  parameter LANES = 4
) (
  // hop input
  input  wire         hop_valid,
  input  wire         hop_first,
  input  wire [95:0]  hop_data,
  input  wire [2:0]   hop_user,
  input  wire [1:0]   hop_index,
  input  wire         hop_end,
  input  wire         hop_good,
  input  wire         hop_restart,
  output reg          hop_release,

  // configuration
  input  wire [15:0]  cfg_lambda,
  input  wire [15:0]  cfg_eps,
  input  wire [15:0]  cfg_delta,

  // clock, reset and test
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */

  // status
  output reg          sts_hop_done,
  output reg          sts_degenerate,
  output reg  [7:0]   sts_gs_gap,

  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out,

  // record output
  output reg          est_valid,
  output reg  [191:0] est_data,
  output reg          est_last,
  output reg  [2:0]   est_user,
  output reg  [1:0]   est_index,
  input  wire         est_credit
);

  localparam SOURCES = 7;
  localparam FIT = 0;
  localparam ALIGN = 1;
  localparam COV = 2;
  localparam SUBSPACE = 3;
  localparam GS = 4;
  localparam REF = 5;
  localparam SEQ = 6;

  // The layout stitches the scan chains, so the RTL ties the outputs off.
  assign scan_out = 8'd0;

  // Local reset, one register behind the port. The edge registers take the
  // port's reset itself, so a beat in the first cycle after the reset ends
  // is captured and reaches the logic behind it as that logic leaves reset.
  reg slice_rst_n;

  always @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // input edge registers
  reg         in_hop_valid;
  reg         in_hop_first;
  reg [95:0]  in_hop_data;
  reg [2:0]   in_hop_user;
  reg [1:0]   in_hop_index;
  reg         in_hop_end;
  reg         in_hop_good;
  reg         in_hop_restart;
  reg [15:0]  in_cfg_lambda;
  reg [15:0]  in_cfg_eps;
  reg [15:0]  in_cfg_delta;
  reg         in_est_credit;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_hop_valid <= 1'b0;
      in_hop_end <= 1'b0;
      in_est_credit <= 1'b0;
    end else begin
      in_hop_valid <= hop_valid;
      in_hop_end <= hop_end;
      in_est_credit <= est_credit;
    end
  end

  always @(posedge clk) begin
    in_hop_first <= hop_first;
    in_hop_data <= hop_data;
    in_hop_user <= hop_user;
    in_hop_index <= hop_index;
    in_hop_good <= hop_good;
    in_hop_restart <= hop_restart;
    in_cfg_lambda <= cfg_lambda;
    in_cfg_eps <= cfg_eps;
    in_cfg_delta <= cfg_delta;
  end

  // shared-resource requests of all sources, slot s at s * width
  wire [SOURCES*LANES-1:0]    src_lane_valid;
  wire [SOURCES*2*LANES-1:0]  src_lane_op;
  wire [SOURCES*32*LANES-1:0] src_lane_a;
  wire [SOURCES*32*LANES-1:0] src_lane_b;
  wire [SOURCES*LANES-1:0]    src_lane_conj;
  wire [SOURCES*40*LANES-1:0] src_lane_preload_i;
  wire [SOURCES*40*LANES-1:0] src_lane_preload_q;
  wire [SOURCES-1:0]          src_rsq_valid;
  wire [SOURCES*40-1:0]       src_rsq_x;
  wire [SOURCES-1:0]          src_hop_rd_en;
  wire [SOURCES*7-1:0]        src_hop_rd_addr;
  wire [SOURCES-1:0]          src_est_ce;
  wire [SOURCES-1:0]          src_est_we;
  wire [SOURCES*8-1:0]        src_est_addr;
  wire [SOURCES*192-1:0]      src_est_wdata;
  wire [SOURCES-1:0]          src_cov_ce;
  wire [SOURCES-1:0]          src_cov_we;
  wire [SOURCES*8-1:0]        src_cov_addr;
  wire [SOURCES*128-1:0]      src_cov_wdata;
  wire [SOURCES-1:0]          src_bas_ce;
  wire [SOURCES-1:0]          src_bas_we;
  wire [SOURCES*8-1:0]        src_bas_addr;
  wire [SOURCES*128-1:0]      src_bas_wdata;

  // shared results, seen by every source
  wire [LANES-1:0]            lane_valid;
  wire [2*LANES-1:0]          lane_op;
  wire [32*LANES-1:0]         lane_a;
  wire [32*LANES-1:0]         lane_b;
  wire [LANES-1:0]            lane_conj;
  wire [40*LANES-1:0]         lane_preload_i;
  wire [40*LANES-1:0]         lane_preload_q;
  wire [40*LANES-1:0]         lane_acc_i;
  wire [40*LANES-1:0]         lane_acc_q;
  wire [42:0]                 tree_sum_i;
  wire [42:0]                 tree_sum_q;
  wire                        rsq_valid;
  wire [39:0]                 rsq_x;
  wire                        rsq_out_valid;
  wire [15:0]                 rsq_m;
  wire [5:0]                  rsq_k;
  wire                        rsq_zero;
  wire [95:0]                 hop_rd_data;
  wire                        est_grant;
  wire [191:0]                est_rdata;
  wire [127:0]                cov_rdata;
  wire [127:0]                bas_rdata;

  // hop in progress
  wire [2:0]   seq_user;
  wire [1:0]   seq_index;
  wire         seq_half;
  wire         seq_user_valid;
  wire [3:0]   seq_seen;
  wire [3:0]   seq_exp;
  wire [15:0]  seq_max_diag;
  wire [15:0]  seq_lambda;
  wire [15:0]  seq_eps;
  wire [15:0]  seq_delta;
  wire [15:0]  seq_p_i;
  wire [15:0]  seq_p_q;

  // hop writer and queue
  wire         writer_release;
  wire         hop_wr_en;
  wire         hop_wr_half;
  wire [6:0]   hop_wr_addr;
  wire [95:0]  hop_wr_data;
  wire         queue_valid;
  wire         queue_half;
  wire [2:0]   queue_user;
  wire [1:0]   queue_index;
  wire         queue_restart;
  wire         queue_zero;
  wire         queue_pop;
  wire         release_en;
  wire         release_half;

  csir_hop_writer u_hop_writer (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .hop_valid     (in_hop_valid),
    .hop_first     (in_hop_first),
    .hop_data      (in_hop_data),
    .hop_user      (in_hop_user),
    .hop_index     (in_hop_index),
    .hop_end       (in_hop_end),
    .hop_good      (in_hop_good),
    .hop_restart   (in_hop_restart),
    .hop_release   (writer_release),
    .mem_wr_en     (hop_wr_en),
    .mem_wr_half   (hop_wr_half),
    .mem_wr_addr   (hop_wr_addr),
    .mem_wr_data   (hop_wr_data),
    .queue_valid   (queue_valid),
    .queue_half    (queue_half),
    .queue_user    (queue_user),
    .queue_index   (queue_index),
    .queue_restart (queue_restart),
    .queue_zero    (queue_zero),
    .queue_pop     (queue_pop),
    .release_en    (release_en),
    .release_half  (release_half)
  );

  // per-user state
  wire         state_valid;
  wire [3:0]   state_seen;
  wire [3:0]   state_exp;
  wire [15:0]  state_max_diag;
  wire         state_clear_en;
  wire         state_wr_en;
  wire [3:0]   state_wr_seen;

  csir_user_state u_user_state (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .rd_user     (queue_user),
    .rd_valid    (state_valid),
    .rd_seen     (state_seen),
    .rd_exp      (state_exp),
    .rd_max_diag (state_max_diag),
    .clear_en    (state_clear_en),
    .clear_user  (queue_user),
    .wr_en       (state_wr_en),
    .wr_user     (seq_user),
    .wr_seen     (state_wr_seen),
    .wr_exp      (seq_exp),
    .wr_max_diag (seq_max_diag)
  );

  // sequencer
  wire         fit_start;
  wire         fit_reference_solve;
  wire         fit_done;
  wire [15:0]  fit_p_i;
  wire [15:0]  fit_p_q;
  wire         fit_join;
  wire [15:0]  fit_w_i;
  wire [15:0]  fit_w_q;
  wire         align_start;
  wire         align_done;
  wire         align_samples_done;
  wire         cov_start;
  wire         cov_done;
  wire [3:0]   cov_exp;
  wire [15:0]  cov_max_diag;
  wire         subspace_start;
  wire         subspace_done;
  wire         gs_start;
  wire         gs_done;
  wire         gs_degenerate;
  wire [7:0]   gs_gap_max;
  wire         ref_start;
  wire         ref_done;
  wire         gs_w_valid;
  wire [4:0]   gs_w_bin;
  wire         gs_w_half;
  wire [127:0] gs_w_data;
  wire [4:0]   q_rd_bin;
  wire [255:0] q_rd_data;
  wire [5:0]   engine_active;
  wire         egress_busy;
  wire         egress_start;
  wire         seq_hop_done;
  wire         seq_degenerate;
  wire [7:0]   seq_gs_gap;

  csir_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .queue_valid        (queue_valid),
    .queue_half         (queue_half),
    .queue_user         (queue_user),
    .queue_index        (queue_index),
    .queue_restart      (queue_restart),
    .queue_zero         (queue_zero),
    .queue_pop          (queue_pop),
    .cfg_lambda         (in_cfg_lambda),
    .cfg_eps            (in_cfg_eps),
    .cfg_delta          (in_cfg_delta),
    .state_valid        (state_valid),
    .state_seen         (state_seen),
    .state_exp          (state_exp),
    .state_max_diag     (state_max_diag),
    .state_clear_en     (state_clear_en),
    .state_wr_en        (state_wr_en),
    .state_wr_seen      (state_wr_seen),
    .hop_user           (seq_user),
    .hop_index          (seq_index),
    .hop_half           (seq_half),
    .hop_user_valid     (seq_user_valid),
    .hop_seen           (seq_seen),
    .hop_exp            (seq_exp),
    .hop_max_diag       (seq_max_diag),
    .hop_lambda         (seq_lambda),
    .hop_eps            (seq_eps),
    .hop_delta          (seq_delta),
    .hop_p_i            (seq_p_i),
    .hop_p_q            (seq_p_q),
    .bas_ce             (src_bas_ce[SEQ]),
    .bas_we             (src_bas_we[SEQ]),
    .bas_addr           (src_bas_addr[8*SEQ +: 8]),
    .bas_wdata          (src_bas_wdata[128*SEQ +: 128]),
    .fit_start          (fit_start),
    .fit_reference_solve (fit_reference_solve),
    .fit_done           (fit_done),
    .fit_p_i            (fit_p_i),
    .fit_p_q            (fit_p_q),
    .align_start        (align_start),
    .align_done         (align_done),
    .align_samples_done (align_samples_done),
    .cov_start          (cov_start),
    .cov_done           (cov_done),
    .cov_exp            (cov_exp),
    .cov_max_diag       (cov_max_diag),
    .subspace_start     (subspace_start),
    .subspace_done      (subspace_done),
    .gs_start           (gs_start),
    .gs_done            (gs_done),
    .gs_degenerate      (gs_degenerate),
    .gs_gap_max         (gs_gap_max),
    .ref_start          (ref_start),
    .ref_done           (ref_done),
    .engine_active      (engine_active),
    .release_en         (release_en),
    .release_half       (release_half),
    .egress_busy        (egress_busy),
    .egress_start       (egress_start),
    .sts_hop_done       (seq_hop_done),
    .sts_degenerate     (seq_degenerate),
    .sts_gs_gap         (seq_gs_gap)
  );

  // the sequencer only writes the start basis
  assign src_lane_valid[LANES*SEQ +: LANES] = {LANES{1'b0}};
  assign src_lane_op[2*LANES*SEQ +: 2*LANES] = {(2*LANES){1'b0}};
  assign src_lane_a[32*LANES*SEQ +: 32*LANES] = {(32*LANES){1'b0}};
  assign src_lane_b[32*LANES*SEQ +: 32*LANES] = {(32*LANES){1'b0}};
  assign src_lane_conj[LANES*SEQ +: LANES] = {LANES{1'b0}};
  assign src_lane_preload_i[40*LANES*SEQ +: 40*LANES] = {(40*LANES){1'b0}};
  assign src_lane_preload_q[40*LANES*SEQ +: 40*LANES] = {(40*LANES){1'b0}};
  assign src_rsq_valid[SEQ] = 1'b0;
  assign src_rsq_x[40*SEQ +: 40] = 40'd0;
  assign src_hop_rd_en[SEQ] = 1'b0;
  assign src_hop_rd_addr[7*SEQ +: 7] = 7'd0;
  assign src_est_ce[SEQ] = 1'b0;
  assign src_est_we[SEQ] = 1'b0;
  assign src_est_addr[8*SEQ +: 8] = 8'd0;
  assign src_est_wdata[192*SEQ +: 192] = 192'd0;
  assign src_cov_ce[SEQ] = 1'b0;
  assign src_cov_we[SEQ] = 1'b0;
  assign src_cov_addr[8*SEQ +: 8] = 8'd0;
  assign src_cov_wdata[128*SEQ +: 128] = 128'd0;

  // Each engine sees rsqrt results only while it runs, so that results of
  // another phase never reach an idle engine's bookkeeping.
  csir_fit #(
    .LANES (LANES)
  ) u_fit (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .start          (fit_start),
    .reference_solve (fit_reference_solve),
    .done           (fit_done),
    .p_i            (fit_p_i),
    .p_q            (fit_p_q),
    .fit_join       (fit_join),
    .fit_w_i        (fit_w_i),
    .fit_w_q        (fit_w_q),
    .hop_user       (seq_user),
    .hop_index      (seq_index),
    .user_valid     (seq_user_valid),
    .user_seen      (seq_seen),
    .user_exp       (seq_exp),
    .user_max_diag  (seq_max_diag),
    .cfg_lambda     (seq_lambda),
    .cfg_eps        (seq_eps),
    .cfg_delta      (seq_delta),
    .half           (seq_half),
    .lane_valid     (src_lane_valid[LANES*FIT +: LANES]),
    .lane_op        (src_lane_op[2*LANES*FIT +: 2*LANES]),
    .lane_a         (src_lane_a[32*LANES*FIT +: 32*LANES]),
    .lane_b         (src_lane_b[32*LANES*FIT +: 32*LANES]),
    .lane_conj      (src_lane_conj[LANES*FIT +: LANES]),
    .lane_preload_i (src_lane_preload_i[40*LANES*FIT +: 40*LANES]),
    .lane_preload_q (src_lane_preload_q[40*LANES*FIT +: 40*LANES]),
    .rsq_valid      (src_rsq_valid[FIT]),
    .rsq_x          (src_rsq_x[40*FIT +: 40]),
    .hop_rd_en      (src_hop_rd_en[FIT]),
    .hop_rd_addr    (src_hop_rd_addr[7*FIT +: 7]),
    .est_ce         (src_est_ce[FIT]),
    .est_we         (src_est_we[FIT]),
    .est_addr       (src_est_addr[8*FIT +: 8]),
    .est_wdata      (src_est_wdata[192*FIT +: 192]),
    .cov_ce         (src_cov_ce[FIT]),
    .cov_we         (src_cov_we[FIT]),
    .cov_addr       (src_cov_addr[8*FIT +: 8]),
    .cov_wdata      (src_cov_wdata[128*FIT +: 128]),
    .bas_ce         (src_bas_ce[FIT]),
    .bas_we         (src_bas_we[FIT]),
    .bas_addr       (src_bas_addr[8*FIT +: 8]),
    .bas_wdata      (src_bas_wdata[128*FIT +: 128]),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .tree_sum_i     (tree_sum_i),
    .tree_sum_q     (tree_sum_q),
    .rsq_out_valid  (rsq_out_valid && engine_active[FIT]),
    .rsq_m          (rsq_m),
    .rsq_k          (rsq_k),
    .rsq_zero       (rsq_zero),
    .hop_rd_data    (hop_rd_data),
    .est_rdata      (est_rdata),
    .est_grant      (est_grant),
    .cov_rdata      (cov_rdata),
    .bas_rdata      (bas_rdata)
  );

  csir_align #(
    .LANES (LANES)
  ) u_align (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .start          (align_start),
    .done           (align_done),
    .samples_done   (align_samples_done),
    .p_i            (seq_p_i),
    .p_q            (seq_p_q),
    .join_hop       (fit_join),
    .join_w_i       (fit_w_i),
    .join_w_q       (fit_w_q),
    .hop_user       (seq_user),
    .hop_index      (seq_index),
    .user_valid     (seq_user_valid),
    .user_seen      (seq_seen),
    .user_exp       (seq_exp),
    .user_max_diag  (seq_max_diag),
    .cfg_lambda     (seq_lambda),
    .cfg_eps        (seq_eps),
    .cfg_delta      (seq_delta),
    .half           (seq_half),
    .lane_valid     (src_lane_valid[LANES*ALIGN +: LANES]),
    .lane_op        (src_lane_op[2*LANES*ALIGN +: 2*LANES]),
    .lane_a         (src_lane_a[32*LANES*ALIGN +: 32*LANES]),
    .lane_b         (src_lane_b[32*LANES*ALIGN +: 32*LANES]),
    .lane_conj      (src_lane_conj[LANES*ALIGN +: LANES]),
    .lane_preload_i (src_lane_preload_i[40*LANES*ALIGN +: 40*LANES]),
    .lane_preload_q (src_lane_preload_q[40*LANES*ALIGN +: 40*LANES]),
    .rsq_valid      (src_rsq_valid[ALIGN]),
    .rsq_x          (src_rsq_x[40*ALIGN +: 40]),
    .hop_rd_en      (src_hop_rd_en[ALIGN]),
    .hop_rd_addr    (src_hop_rd_addr[7*ALIGN +: 7]),
    .est_ce         (src_est_ce[ALIGN]),
    .est_we         (src_est_we[ALIGN]),
    .est_addr       (src_est_addr[8*ALIGN +: 8]),
    .est_wdata      (src_est_wdata[192*ALIGN +: 192]),
    .cov_ce         (src_cov_ce[ALIGN]),
    .cov_we         (src_cov_we[ALIGN]),
    .cov_addr       (src_cov_addr[8*ALIGN +: 8]),
    .cov_wdata      (src_cov_wdata[128*ALIGN +: 128]),
    .bas_ce         (src_bas_ce[ALIGN]),
    .bas_we         (src_bas_we[ALIGN]),
    .bas_addr       (src_bas_addr[8*ALIGN +: 8]),
    .bas_wdata      (src_bas_wdata[128*ALIGN +: 128]),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .tree_sum_i     (tree_sum_i),
    .tree_sum_q     (tree_sum_q),
    .rsq_out_valid  (rsq_out_valid && engine_active[ALIGN]),
    .rsq_m          (rsq_m),
    .rsq_k          (rsq_k),
    .rsq_zero       (rsq_zero),
    .hop_rd_data    (hop_rd_data),
    .est_rdata      (est_rdata),
    .est_grant      (est_grant),
    .cov_rdata      (cov_rdata),
    .bas_rdata      (bas_rdata)
  );

  csir_cov #(
    .LANES (LANES)
  ) u_cov (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .start          (cov_start),
    .done           (cov_done),
    .new_exp        (cov_exp),
    .new_max_diag   (cov_max_diag),
    .hop_user       (seq_user),
    .hop_index      (seq_index),
    .user_valid     (seq_user_valid),
    .user_seen      (seq_seen),
    .user_exp       (seq_exp),
    .user_max_diag  (seq_max_diag),
    .cfg_lambda     (seq_lambda),
    .cfg_eps        (seq_eps),
    .cfg_delta      (seq_delta),
    .half           (seq_half),
    .lane_valid     (src_lane_valid[LANES*COV +: LANES]),
    .lane_op        (src_lane_op[2*LANES*COV +: 2*LANES]),
    .lane_a         (src_lane_a[32*LANES*COV +: 32*LANES]),
    .lane_b         (src_lane_b[32*LANES*COV +: 32*LANES]),
    .lane_conj      (src_lane_conj[LANES*COV +: LANES]),
    .lane_preload_i (src_lane_preload_i[40*LANES*COV +: 40*LANES]),
    .lane_preload_q (src_lane_preload_q[40*LANES*COV +: 40*LANES]),
    .rsq_valid      (src_rsq_valid[COV]),
    .rsq_x          (src_rsq_x[40*COV +: 40]),
    .hop_rd_en      (src_hop_rd_en[COV]),
    .hop_rd_addr    (src_hop_rd_addr[7*COV +: 7]),
    .est_ce         (src_est_ce[COV]),
    .est_we         (src_est_we[COV]),
    .est_addr       (src_est_addr[8*COV +: 8]),
    .est_wdata      (src_est_wdata[192*COV +: 192]),
    .cov_ce         (src_cov_ce[COV]),
    .cov_we         (src_cov_we[COV]),
    .cov_addr       (src_cov_addr[8*COV +: 8]),
    .cov_wdata      (src_cov_wdata[128*COV +: 128]),
    .bas_ce         (src_bas_ce[COV]),
    .bas_we         (src_bas_we[COV]),
    .bas_addr       (src_bas_addr[8*COV +: 8]),
    .bas_wdata      (src_bas_wdata[128*COV +: 128]),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .tree_sum_i     (tree_sum_i),
    .tree_sum_q     (tree_sum_q),
    .rsq_out_valid  (rsq_out_valid && engine_active[COV]),
    .rsq_m          (rsq_m),
    .rsq_k          (rsq_k),
    .rsq_zero       (rsq_zero),
    .hop_rd_data    (hop_rd_data),
    .est_rdata      (est_rdata),
    .est_grant      (est_grant),
    .cov_rdata      (cov_rdata),
    .bas_rdata      (bas_rdata)
  );

  csir_subspace #(
    .LANES (LANES)
  ) u_subspace (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .start          (subspace_start),
    .done           (subspace_done),
    .hop_user       (seq_user),
    .hop_index      (seq_index),
    .user_valid     (seq_user_valid),
    .user_seen      (seq_seen),
    .user_exp       (seq_exp),
    .user_max_diag  (seq_max_diag),
    .cfg_lambda     (seq_lambda),
    .cfg_eps        (seq_eps),
    .cfg_delta      (seq_delta),
    .half           (seq_half),
    .lane_valid     (src_lane_valid[LANES*SUBSPACE +: LANES]),
    .lane_op        (src_lane_op[2*LANES*SUBSPACE +: 2*LANES]),
    .lane_a         (src_lane_a[32*LANES*SUBSPACE +: 32*LANES]),
    .lane_b         (src_lane_b[32*LANES*SUBSPACE +: 32*LANES]),
    .lane_conj      (src_lane_conj[LANES*SUBSPACE +: LANES]),
    .lane_preload_i (src_lane_preload_i[40*LANES*SUBSPACE +: 40*LANES]),
    .lane_preload_q (src_lane_preload_q[40*LANES*SUBSPACE +: 40*LANES]),
    .rsq_valid      (src_rsq_valid[SUBSPACE]),
    .rsq_x          (src_rsq_x[40*SUBSPACE +: 40]),
    .hop_rd_en      (src_hop_rd_en[SUBSPACE]),
    .hop_rd_addr    (src_hop_rd_addr[7*SUBSPACE +: 7]),
    .est_ce         (src_est_ce[SUBSPACE]),
    .est_we         (src_est_we[SUBSPACE]),
    .est_addr       (src_est_addr[8*SUBSPACE +: 8]),
    .est_wdata      (src_est_wdata[192*SUBSPACE +: 192]),
    .cov_ce         (src_cov_ce[SUBSPACE]),
    .cov_we         (src_cov_we[SUBSPACE]),
    .cov_addr       (src_cov_addr[8*SUBSPACE +: 8]),
    .cov_wdata      (src_cov_wdata[128*SUBSPACE +: 128]),
    .bas_ce         (src_bas_ce[SUBSPACE]),
    .bas_we         (src_bas_we[SUBSPACE]),
    .bas_addr       (src_bas_addr[8*SUBSPACE +: 8]),
    .bas_wdata      (src_bas_wdata[128*SUBSPACE +: 128]),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .tree_sum_i     (tree_sum_i),
    .tree_sum_q     (tree_sum_q),
    .rsq_out_valid  (rsq_out_valid && engine_active[SUBSPACE]),
    .rsq_m          (rsq_m),
    .rsq_k          (rsq_k),
    .rsq_zero       (rsq_zero),
    .hop_rd_data    (hop_rd_data),
    .est_rdata      (est_rdata),
    .est_grant      (est_grant),
    .cov_rdata      (cov_rdata),
    .bas_rdata      (bas_rdata),
    .gs_w_valid     (gs_w_valid),
    .gs_w_bin       (gs_w_bin),
    .gs_w_half      (gs_w_half),
    .gs_w_data      (gs_w_data)
  );

  // The Gram-Schmidt engine works in its own column registers and has no
  // memory port.
  assign src_hop_rd_en[GS] = 1'b0;
  assign src_hop_rd_addr[7*GS +: 7] = 7'd0;
  assign src_est_ce[GS] = 1'b0;
  assign src_est_we[GS] = 1'b0;
  assign src_est_addr[8*GS +: 8] = 8'd0;
  assign src_est_wdata[192*GS +: 192] = 192'd0;
  assign src_cov_ce[GS] = 1'b0;
  assign src_cov_we[GS] = 1'b0;
  assign src_cov_addr[8*GS +: 8] = 8'd0;
  assign src_cov_wdata[128*GS +: 128] = 128'd0;
  assign src_bas_ce[GS] = 1'b0;
  assign src_bas_we[GS] = 1'b0;
  assign src_bas_addr[8*GS +: 8] = 8'd0;
  assign src_bas_wdata[128*GS +: 128] = 128'd0;

  csir_gram_schmidt #(
    .LANES (LANES)
  ) u_gram_schmidt (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .start          (gs_start),
    .done           (gs_done),
    .degenerate     (gs_degenerate),
    .gap_max        (gs_gap_max),
    .gs_w_valid     (gs_w_valid),
    .gs_w_bin       (gs_w_bin),
    .gs_w_half      (gs_w_half),
    .gs_w_data      (gs_w_data),
    .q_rd_bin       (q_rd_bin),
    .q_rd_data      (q_rd_data),
    .lane_valid     (src_lane_valid[LANES*GS +: LANES]),
    .lane_op        (src_lane_op[2*LANES*GS +: 2*LANES]),
    .lane_a         (src_lane_a[32*LANES*GS +: 32*LANES]),
    .lane_b         (src_lane_b[32*LANES*GS +: 32*LANES]),
    .lane_conj      (src_lane_conj[LANES*GS +: LANES]),
    .lane_preload_i (src_lane_preload_i[40*LANES*GS +: 40*LANES]),
    .lane_preload_q (src_lane_preload_q[40*LANES*GS +: 40*LANES]),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .tree_sum_i     (tree_sum_i),
    .tree_sum_q     (tree_sum_q),
    .rsq_valid      (src_rsq_valid[GS]),
    .rsq_x          (src_rsq_x[40*GS +: 40]),
    .rsq_out_valid  (rsq_out_valid && engine_active[GS]),
    .rsq_m          (rsq_m),
    .rsq_k          (rsq_k),
    .rsq_zero       (rsq_zero)
  );

  csir_ref_update #(
    .LANES (LANES)
  ) u_ref_update (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .start          (ref_start),
    .done           (ref_done),
    .hop_user       (seq_user),
    .hop_index      (seq_index),
    .user_valid     (seq_user_valid),
    .user_seen      (seq_seen),
    .user_exp       (seq_exp),
    .user_max_diag  (seq_max_diag),
    .cfg_lambda     (seq_lambda),
    .cfg_eps        (seq_eps),
    .cfg_delta      (seq_delta),
    .half           (seq_half),
    .lane_valid     (src_lane_valid[LANES*REF +: LANES]),
    .lane_op        (src_lane_op[2*LANES*REF +: 2*LANES]),
    .lane_a         (src_lane_a[32*LANES*REF +: 32*LANES]),
    .lane_b         (src_lane_b[32*LANES*REF +: 32*LANES]),
    .lane_conj      (src_lane_conj[LANES*REF +: LANES]),
    .lane_preload_i (src_lane_preload_i[40*LANES*REF +: 40*LANES]),
    .lane_preload_q (src_lane_preload_q[40*LANES*REF +: 40*LANES]),
    .rsq_valid      (src_rsq_valid[REF]),
    .rsq_x          (src_rsq_x[40*REF +: 40]),
    .hop_rd_en      (src_hop_rd_en[REF]),
    .hop_rd_addr    (src_hop_rd_addr[7*REF +: 7]),
    .est_ce         (src_est_ce[REF]),
    .est_we         (src_est_we[REF]),
    .est_addr       (src_est_addr[8*REF +: 8]),
    .est_wdata      (src_est_wdata[192*REF +: 192]),
    .cov_ce         (src_cov_ce[REF]),
    .cov_we         (src_cov_we[REF]),
    .cov_addr       (src_cov_addr[8*REF +: 8]),
    .cov_wdata      (src_cov_wdata[128*REF +: 128]),
    .bas_ce         (src_bas_ce[REF]),
    .bas_we         (src_bas_we[REF]),
    .bas_addr       (src_bas_addr[8*REF +: 8]),
    .bas_wdata      (src_bas_wdata[128*REF +: 128]),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .tree_sum_i     (tree_sum_i),
    .tree_sum_q     (tree_sum_q),
    .rsq_out_valid  (rsq_out_valid && engine_active[REF]),
    .rsq_m          (rsq_m),
    .rsq_k          (rsq_k),
    .rsq_zero       (rsq_zero),
    .hop_rd_data    (hop_rd_data),
    .est_rdata      (est_rdata),
    .est_grant      (est_grant),
    .cov_rdata      (cov_rdata),
    .bas_rdata      (bas_rdata),
    .q_rd_bin       (q_rd_bin),
    .q_rd_data      (q_rd_data)
  );

  // router
  wire         mem_hop_rd_en;
  wire         mem_hop_rd_half;
  wire [6:0]   mem_hop_rd_addr;
  wire [95:0]  mem_hop_rd_data;
  wire         egress_rd_en;
  wire [7:0]   egress_rd_addr;
  wire         mem_est_ce;
  wire         mem_est_we;
  wire [7:0]   mem_est_addr;
  wire [191:0] mem_est_wdata;
  wire [191:0] mem_est_rdata;
  wire [7:0]   mem_cov_ce;
  wire         mem_cov_we;
  wire [7:0]   mem_cov_addr;
  wire [127:0] mem_cov_wdata;
  wire [1023:0] mem_cov_rdata;
  wire [1:0]   mem_bas_ce;
  wire         mem_bas_we;
  wire [7:0]   mem_bas_addr;
  wire [127:0] mem_bas_wdata;
  wire [255:0] mem_bas_rdata;

  csir_operand_router #(
    .LANES   (LANES),
    .SOURCES (SOURCES)
  ) u_router (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .scan_en            (scan_en),
    .hop_user           (seq_user),
    .hop_half           (seq_half),
    .src_lane_valid     (src_lane_valid),
    .src_lane_op        (src_lane_op),
    .src_lane_a         (src_lane_a),
    .src_lane_b         (src_lane_b),
    .src_lane_conj      (src_lane_conj),
    .src_lane_preload_i (src_lane_preload_i),
    .src_lane_preload_q (src_lane_preload_q),
    .lane_valid         (lane_valid),
    .lane_op            (lane_op),
    .lane_a             (lane_a),
    .lane_b             (lane_b),
    .lane_conj          (lane_conj),
    .lane_preload_i     (lane_preload_i),
    .lane_preload_q     (lane_preload_q),
    .src_rsq_valid      (src_rsq_valid),
    .src_rsq_x          (src_rsq_x),
    .rsq_valid          (rsq_valid),
    .rsq_x              (rsq_x),
    .src_hop_rd_en      (src_hop_rd_en),
    .src_hop_rd_addr    (src_hop_rd_addr),
    .hop_rd_data        (hop_rd_data),
    .mem_hop_rd_en      (mem_hop_rd_en),
    .mem_hop_rd_half    (mem_hop_rd_half),
    .mem_hop_rd_addr    (mem_hop_rd_addr),
    .mem_hop_rd_data    (mem_hop_rd_data),
    .src_est_ce         (src_est_ce),
    .src_est_we         (src_est_we),
    .src_est_addr       (src_est_addr),
    .src_est_wdata      (src_est_wdata),
    .est_grant          (est_grant),
    .est_rdata          (est_rdata),
    .egress_rd_en       (egress_rd_en),
    .egress_rd_addr     (egress_rd_addr),
    .mem_est_ce         (mem_est_ce),
    .mem_est_we         (mem_est_we),
    .mem_est_addr       (mem_est_addr),
    .mem_est_wdata      (mem_est_wdata),
    .mem_est_rdata      (mem_est_rdata),
    .src_cov_ce         (src_cov_ce),
    .src_cov_we         (src_cov_we),
    .src_cov_addr       (src_cov_addr),
    .src_cov_wdata      (src_cov_wdata),
    .cov_rdata          (cov_rdata),
    .mem_cov_ce         (mem_cov_ce),
    .mem_cov_we         (mem_cov_we),
    .mem_cov_addr       (mem_cov_addr),
    .mem_cov_wdata      (mem_cov_wdata),
    .mem_cov_rdata      (mem_cov_rdata),
    .src_bas_ce         (src_bas_ce),
    .src_bas_we         (src_bas_we),
    .src_bas_addr       (src_bas_addr),
    .src_bas_wdata      (src_bas_wdata),
    .bas_rdata          (bas_rdata),
    .mem_bas_ce         (mem_bas_ce),
    .mem_bas_we         (mem_bas_we),
    .mem_bas_addr       (mem_bas_addr),
    .mem_bas_wdata      (mem_bas_wdata),
    .mem_bas_rdata      (mem_bas_rdata)
  );

  // MAC lanes, each clocked only while a command is in its pipeline or the
  // slice is in reset, so that reset still clears its valid stages
  reg [LANES-1:0] lane_busy_1;
  reg [LANES-1:0] lane_busy_2;

  always @(posedge clk) begin
    if (!slice_rst_n) begin
      lane_busy_1 <= {LANES{1'b0}};
      lane_busy_2 <= {LANES{1'b0}};
    end else begin
      lane_busy_1 <= lane_valid;
      lane_busy_2 <= lane_busy_1;
    end
  end

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire lane_clk;
      wire lane_enable = lane_valid[lane] || lane_busy_1[lane] || lane_busy_2[lane] || !slice_rst_n;

      csir_clock_gate u_gate (
        .CLK  (clk),
        .ENA  (lane_enable),
        .SE   (scan_en),
        .GCLK (lane_clk)
      );

      csir_mac_lane u_lane (
        .clk       (lane_clk),
        .rst_n     (slice_rst_n),
        .valid     (lane_valid[lane]),
        .op        (lane_op[2*lane +: 2]),
        .a         (lane_a[32*lane +: 32]),
        .b         (lane_b[32*lane +: 32]),
        .conj_b    (lane_conj[lane]),
        .preload_i (lane_preload_i[40*lane +: 40]),
        .preload_q (lane_preload_q[40*lane +: 40]),
        .acc_i     (lane_acc_i[40*lane +: 40]),
        .acc_q     (lane_acc_q[40*lane +: 40])
      );
    end
  endgenerate

  csir_adder_tree #(
    .LANES (LANES)
  ) u_adder_tree (
    .clk   (clk),
    .acc_i (lane_acc_i),
    .acc_q (lane_acc_q),
    .sum_i (tree_sum_i),
    .sum_q (tree_sum_q)
  );

  csir_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (slice_rst_n),
    .scan_en   (scan_en),
    .in_valid  (rsq_valid),
    .x         (rsq_x),
    .out_valid (rsq_out_valid),
    .m         (rsq_m),
    .k         (rsq_k),
    .zero      (rsq_zero)
  );

  // memories
  csir_mem_hop u_mem_hop (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (hop_wr_en),
    .wr_half (hop_wr_half),
    .wr_addr (hop_wr_addr),
    .wr_data (hop_wr_data),
    .rd_en   (mem_hop_rd_en),
    .rd_half (mem_hop_rd_half),
    .rd_addr (mem_hop_rd_addr),
    .rd_data (mem_hop_rd_data)
  );

  csir_mem_est u_mem_est (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_est_ce),
    .we      (mem_est_we),
    .addr    (mem_est_addr),
    .wdata   (mem_est_wdata),
    .rdata   (mem_est_rdata)
  );

  genvar user;

  generate
    for (user = 0; user < 8; user = user + 1) begin : g_cov
      csir_mem_cov u_mem_cov (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (mem_cov_ce[user]),
        .we      (mem_cov_we),
        .addr    (mem_cov_addr),
        .wdata   (mem_cov_wdata),
        .rdata   (mem_cov_rdata[128*user +: 128])
      );
    end
  endgenerate

  genvar bank;

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_basis
      csir_mem_basis u_mem_basis (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (mem_bas_ce[bank]),
        .we      (mem_bas_we),
        .addr    (mem_bas_addr),
        .wdata   (mem_bas_wdata),
        .rdata   (mem_bas_rdata[128*bank +: 128])
      );
    end
  endgenerate

  // record readout
  wire         beat_valid;
  wire [191:0] beat_data;
  wire         beat_last;
  wire [2:0]   beat_user;
  wire [1:0]   beat_index;

  csir_egress_reader #(
    .EST_CREDITS (4)
  ) u_egress_reader (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .start         (egress_start),
    .start_user    (seq_user),
    .start_index   (seq_index),
    .busy          (egress_busy),
    .mem_rd_en     (egress_rd_en),
    .mem_rd_addr   (egress_rd_addr),
    .mem_rd_data   (est_rdata),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .beat_index    (beat_index),
    .credit_return (in_est_credit)
  );

  // output edge registers
  always @(posedge clk) begin
    if (!rst_n) begin
      hop_release <= 1'b0;
      sts_hop_done <= 1'b0;
      sts_degenerate <= 1'b0;
      est_valid <= 1'b0;
      est_last <= 1'b0;
      est_user <= 3'd0;
      est_index <= 2'd0;
    end else begin
      hop_release <= writer_release;
      sts_hop_done <= seq_hop_done;
      sts_degenerate <= seq_degenerate;
      est_valid <= beat_valid;
      est_last <= beat_last;
      if (beat_valid) begin
        est_user <= beat_user;
        est_index <= beat_index;
      end
    end
  end

  always @(posedge clk) begin
    sts_gs_gap <= seq_gs_gap;
    if (beat_valid) begin
      est_data <= beat_data;
    end
  end

endmodule

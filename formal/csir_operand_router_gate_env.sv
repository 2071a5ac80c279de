// Environment of the operand router's clock gate proof
module csir_operand_router_gate_env #(
  parameter LANES = 4,
  parameter SOURCES = 7
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        scan_en,
  input  wire [2:0]                  hop_user,
  input  wire                        hop_half,
  input  wire [SOURCES*LANES-1:0]    src_lane_valid,
  input  wire [SOURCES*2*LANES-1:0]  src_lane_op,
  input  wire [SOURCES*32*LANES-1:0] src_lane_a,
  input  wire [SOURCES*32*LANES-1:0] src_lane_b,
  input  wire [SOURCES*LANES-1:0]    src_lane_conj,
  input  wire [SOURCES*40*LANES-1:0] src_lane_preload_i,
  input  wire [SOURCES*40*LANES-1:0] src_lane_preload_q,
  output wire [LANES-1:0]            lane_valid,
  output wire [2*LANES-1:0]          lane_op,
  output wire [32*LANES-1:0]         lane_a,
  output wire [32*LANES-1:0]         lane_b,
  output wire [LANES-1:0]            lane_conj,
  output wire [40*LANES-1:0]         lane_preload_i,
  output wire [40*LANES-1:0]         lane_preload_q,
  input  wire [SOURCES-1:0]          src_rsq_valid,
  input  wire [SOURCES*40-1:0]       src_rsq_x,
  output wire                        rsq_valid,
  output wire [39:0]                 rsq_x,
  input  wire [SOURCES-1:0]          src_hop_rd_en,
  input  wire [SOURCES*7-1:0]        src_hop_rd_addr,
  output wire [95:0]                 hop_rd_data,
  output wire                        mem_hop_rd_en,
  output wire                        mem_hop_rd_half,
  output wire [6:0]                  mem_hop_rd_addr,
  input  wire [95:0]                 mem_hop_rd_data,
  input  wire [SOURCES-1:0]          src_est_ce,
  input  wire [SOURCES-1:0]          src_est_we,
  input  wire [SOURCES*8-1:0]        src_est_addr,
  input  wire [SOURCES*192-1:0]      src_est_wdata,
  output wire                        est_grant,
  output wire [191:0]                est_rdata,
  input  wire                        egress_rd_en,
  input  wire [7:0]                  egress_rd_addr,
  output wire                        mem_est_ce,
  output wire                        mem_est_we,
  output wire [7:0]                  mem_est_addr,
  output wire [191:0]                mem_est_wdata,
  input  wire [191:0]                mem_est_rdata,
  input  wire [SOURCES-1:0]          src_cov_ce,
  input  wire [SOURCES-1:0]          src_cov_we,
  input  wire [SOURCES*8-1:0]        src_cov_addr,
  input  wire [SOURCES*128-1:0]      src_cov_wdata,
  output wire [127:0]                cov_rdata,
  output wire [7:0]                  mem_cov_ce,
  output wire                        mem_cov_we,
  output wire [7:0]                  mem_cov_addr,
  output wire [127:0]                mem_cov_wdata,
  input  wire [1023:0]               mem_cov_rdata,
  input  wire [SOURCES-1:0]          src_bas_ce,
  input  wire [SOURCES-1:0]          src_bas_we,
  input  wire [SOURCES*8-1:0]        src_bas_addr,
  input  wire [SOURCES*128-1:0]      src_bas_wdata,
  output wire [127:0]                bas_rdata,
  output wire [1:0]                  mem_bas_ce,
  output wire                        mem_bas_we,
  output wire [7:0]                  mem_bas_addr,
  output wire [127:0]                mem_bas_wdata,
  input  wire [255:0]                mem_bas_rdata
);

  integer source;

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

  // Every source drives a zero address without its enable and zero write
  // data without its write, as the merge by OR requires.
  always @(*) begin
    for (source = 0; source < SOURCES; source = source + 1) begin
      if (!src_hop_rd_en[source]) begin
        assume (src_hop_rd_addr[7*source +: 7] == 7'd0);
      end
      if (!src_est_ce[source]) begin
        assume (src_est_addr[8*source +: 8] == 8'd0);
      end
      if (!src_est_we[source]) begin
        assume (src_est_wdata[192*source +: 192] == 192'd0);
      end
      if (!src_cov_ce[source]) begin
        assume (src_cov_addr[8*source +: 8] == 8'd0);
      end
      if (!src_cov_we[source]) begin
        assume (src_cov_wdata[128*source +: 128] == 128'd0);
      end
      if (!src_bas_ce[source]) begin
        assume (src_bas_addr[8*source +: 8] == 8'd0);
      end
      if (!src_bas_we[source]) begin
        assume (src_bas_wdata[128*source +: 128] == 128'd0);
      end
    end
  end

  csir_operand_router #(
    .LANES   (LANES),
    .SOURCES (SOURCES)
  ) u_router (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .hop_user           (hop_user),
    .hop_half           (hop_half),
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

endmodule

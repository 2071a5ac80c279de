// Joins the phase engines onto the shared lanes, rsqrt unit and memories.
// Every engine drives zero while idle, so each shared input is the OR of all
// sources. Memory requests are registered on their way to the macro pins and
// read data once more on the way back, which gives every engine a fixed
// three-cycle read latency. The egress reader takes the estimates port ahead
// of the engines and est_grant tells them so.
module csir_operand_router #(
  parameter LANES = 4,
  parameter SOURCES = 7
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        scan_en,
  input  wire [2:0]                  hop_user,
  input  wire                        hop_half,

  // lanes
  input  wire [SOURCES*LANES-1:0]    src_lane_valid,
  input  wire [SOURCES*2*LANES-1:0]  src_lane_op,
  input  wire [SOURCES*32*LANES-1:0] src_lane_a,
  input  wire [SOURCES*32*LANES-1:0] src_lane_b,
  input  wire [SOURCES*LANES-1:0]    src_lane_conj,
  input  wire [SOURCES*40*LANES-1:0] src_lane_preload_i,
  input  wire [SOURCES*40*LANES-1:0] src_lane_preload_q,
  output reg  [LANES-1:0]            lane_valid,
  output reg  [2*LANES-1:0]          lane_op,
  output reg  [32*LANES-1:0]         lane_a,
  output reg  [32*LANES-1:0]         lane_b,
  output reg  [LANES-1:0]            lane_conj,
  output reg  [40*LANES-1:0]         lane_preload_i,
  output reg  [40*LANES-1:0]         lane_preload_q,

  // rsqrt
  input  wire [SOURCES-1:0]          src_rsq_valid,
  input  wire [SOURCES*40-1:0]       src_rsq_x,
  output reg                         rsq_valid,
  output reg  [39:0]                 rsq_x,

  // hop ping-pong reads
  input  wire [SOURCES-1:0]          src_hop_rd_en,
  input  wire [SOURCES*7-1:0]        src_hop_rd_addr,
  output reg  [95:0]                 hop_rd_data,
  output reg                         mem_hop_rd_en,
  output reg                         mem_hop_rd_half,
  output reg  [6:0]                  mem_hop_rd_addr,
  input  wire [95:0]                 mem_hop_rd_data,

  // estimates
  input  wire [SOURCES-1:0]          src_est_ce,
  input  wire [SOURCES-1:0]          src_est_we,
  input  wire [SOURCES*8-1:0]        src_est_addr,
  input  wire [SOURCES*192-1:0]      src_est_wdata,
  output wire                        est_grant,
  output reg  [191:0]                est_rdata,
  input  wire                        egress_rd_en,
  input  wire [7:0]                  egress_rd_addr,
  output reg                         mem_est_ce,
  output reg                         mem_est_we,
  output reg  [7:0]                  mem_est_addr,
  output reg  [191:0]                mem_est_wdata,
  input  wire [191:0]                mem_est_rdata,

  // covariance, one memory per user
  input  wire [SOURCES-1:0]          src_cov_ce,
  input  wire [SOURCES-1:0]          src_cov_we,
  input  wire [SOURCES*8-1:0]        src_cov_addr,
  input  wire [SOURCES*128-1:0]      src_cov_wdata,
  output reg  [127:0]                cov_rdata,
  output reg  [7:0]                  mem_cov_ce,
  output reg                         mem_cov_we,
  output reg  [7:0]                  mem_cov_addr,
  output reg  [127:0]                mem_cov_wdata,
  input  wire [1023:0]               mem_cov_rdata,

  // basis, four users per memory
  input  wire [SOURCES-1:0]          src_bas_ce,
  input  wire [SOURCES-1:0]          src_bas_we,
  input  wire [SOURCES*8-1:0]        src_bas_addr,
  input  wire [SOURCES*128-1:0]      src_bas_wdata,
  output reg  [127:0]                bas_rdata,
  output reg  [1:0]                  mem_bas_ce,
  output reg                         mem_bas_we,
  output reg  [7:0]                  mem_bas_addr,
  output reg  [127:0]                mem_bas_wdata,
  input  wire [255:0]                mem_bas_rdata
);

  integer source;

  // merged engine requests
  reg                 hop_rd_en_any;
  reg  [6:0]          hop_rd_addr_any;
  reg                 est_ce_any;
  reg                 est_we_any;
  reg  [7:0]          est_addr_any;
  reg  [191:0]        est_wdata_any;
  reg                 cov_ce_any;
  reg                 cov_we_any;
  reg  [7:0]          cov_addr_any;
  reg  [127:0]        cov_wdata_any;
  reg                 bas_ce_any;
  reg                 bas_we_any;
  reg  [7:0]          bas_addr_any;
  reg  [127:0]        bas_wdata_any;

  always @(*) begin
    lane_valid = {LANES{1'b0}};
    lane_op = {(2*LANES){1'b0}};
    lane_a = {(32*LANES){1'b0}};
    lane_b = {(32*LANES){1'b0}};
    lane_conj = {LANES{1'b0}};
    lane_preload_i = {(40*LANES){1'b0}};
    lane_preload_q = {(40*LANES){1'b0}};
    rsq_valid = 1'b0;
    rsq_x = 40'd0;
    hop_rd_en_any = 1'b0;
    hop_rd_addr_any = 7'd0;
    est_ce_any = 1'b0;
    est_we_any = 1'b0;
    est_addr_any = 8'd0;
    est_wdata_any = 192'd0;
    cov_ce_any = 1'b0;
    cov_we_any = 1'b0;
    cov_addr_any = 8'd0;
    cov_wdata_any = 128'd0;
    bas_ce_any = 1'b0;
    bas_we_any = 1'b0;
    bas_addr_any = 8'd0;
    bas_wdata_any = 128'd0;
    for (source = 0; source < SOURCES; source = source + 1) begin
      lane_valid = lane_valid | src_lane_valid[LANES*source +: LANES];
      lane_op = lane_op | src_lane_op[2*LANES*source +: 2*LANES];
      lane_a = lane_a | src_lane_a[32*LANES*source +: 32*LANES];
      lane_b = lane_b | src_lane_b[32*LANES*source +: 32*LANES];
      lane_conj = lane_conj | src_lane_conj[LANES*source +: LANES];
      lane_preload_i = lane_preload_i | src_lane_preload_i[40*LANES*source +: 40*LANES];
      lane_preload_q = lane_preload_q | src_lane_preload_q[40*LANES*source +: 40*LANES];
      rsq_valid = rsq_valid | src_rsq_valid[source];
      rsq_x = rsq_x | src_rsq_x[40*source +: 40];
      hop_rd_en_any = hop_rd_en_any | src_hop_rd_en[source];
      hop_rd_addr_any = hop_rd_addr_any | src_hop_rd_addr[7*source +: 7];
      est_ce_any = est_ce_any | src_est_ce[source];
      est_we_any = est_we_any | src_est_we[source];
      est_addr_any = est_addr_any | src_est_addr[8*source +: 8];
      est_wdata_any = est_wdata_any | src_est_wdata[192*source +: 192];
      cov_ce_any = cov_ce_any | src_cov_ce[source];
      cov_we_any = cov_we_any | src_cov_we[source];
      cov_addr_any = cov_addr_any | src_cov_addr[8*source +: 8];
      cov_wdata_any = cov_wdata_any | src_cov_wdata[128*source +: 128];
      bas_ce_any = bas_ce_any | src_bas_ce[source];
      bas_we_any = bas_we_any | src_bas_we[source];
      bas_addr_any = bas_addr_any | src_bas_addr[8*source +: 8];
      bas_wdata_any = bas_wdata_any | src_bas_wdata[128*source +: 128];
    end
  end

  // Request clocks, one for the estimates, one for the covariance and hop
  // reads and one for the basis. Their request and write data registers move
  // only in the cycle of a request and in the cycle after it, when they
  // return to zero, because every engine drives zero address and data
  // outside its requests. A reset clears the enables but not the addresses
  // and data that were loaded with them, so the cycle after a reset is
  // clocked too.
  reg  reset_last;
  wire est_clk;
  wire cov_clk;
  wire bas_clk;
  wire reset_enable = reset_last || !rst_n;
  wire est_enable = est_ce_any || est_we_any || egress_rd_en || mem_est_ce || mem_est_we || reset_enable;
  wire cov_enable = cov_ce_any || cov_we_any || hop_rd_en_any || (mem_cov_ce != 8'd0) || mem_cov_we || mem_hop_rd_en || reset_enable;
  wire bas_enable = bas_ce_any || bas_we_any || (mem_bas_ce != 2'd0) || mem_bas_we || reset_enable;

  csir_clock_gate u_est_gate (
    .CLK  (clk),
    .ENA  (est_enable),
    .SE   (scan_en),
    .GCLK (est_clk)
  );

  csir_clock_gate u_cov_gate (
    .CLK  (clk),
    .ENA  (cov_enable),
    .SE   (scan_en),
    .GCLK (cov_clk)
  );

  csir_clock_gate u_bas_gate (
    .CLK  (clk),
    .ENA  (bas_enable),
    .SE   (scan_en),
    .GCLK (bas_clk)
  );

  always @(posedge est_clk) begin
    reset_last <= !rst_n;
  end

  // request stage, enables reset so that no macro sees an unknown enable
  always @(posedge est_clk) begin
    if (!rst_n) begin
      mem_est_ce <= 1'b0;
      mem_est_we <= 1'b0;
    end else begin
      mem_est_ce <= egress_rd_en || est_ce_any;
      mem_est_we <= !egress_rd_en && est_we_any;
    end
  end

  always @(posedge cov_clk) begin
    if (!rst_n) begin
      mem_hop_rd_en <= 1'b0;
      mem_cov_ce <= 8'd0;
      mem_cov_we <= 1'b0;
    end else begin
      mem_hop_rd_en <= hop_rd_en_any;
      mem_cov_ce <= {7'd0, cov_ce_any} << hop_user;
      mem_cov_we <= cov_we_any;
    end
  end

  always @(posedge bas_clk) begin
    if (!rst_n) begin
      mem_bas_ce <= 2'd0;
      mem_bas_we <= 1'b0;
    end else begin
      mem_bas_ce <= {1'b0, bas_ce_any} << hop_user[2];
      mem_bas_we <= bas_we_any;
    end
  end

  assign est_grant = !egress_rd_en;

  always @(posedge est_clk) begin
    mem_est_addr <= egress_rd_en ? egress_rd_addr : est_addr_any;
  end

  always @(posedge cov_clk) begin
    mem_hop_rd_addr <= hop_rd_addr_any;
    mem_cov_addr <= cov_addr_any;
  end

  // these follow the hop's user and half between requests too
  always @(posedge clk) begin
    mem_hop_rd_half <= hop_half;
    mem_bas_addr <= {hop_user[1:0], bas_addr_any[5:0]};
  end

  // Write data need no load enable, because the engines drive it to zero
  // outside their writes.
  always @(posedge est_clk) begin
    mem_est_wdata <= est_wdata_any;
  end

  always @(posedge cov_clk) begin
    mem_cov_wdata <= cov_wdata_any;
  end

  always @(posedge bas_clk) begin
    mem_bas_wdata <= bas_wdata_any;
  end

  // read data stage
  reg [2:0] cov_select;
  reg       bas_select;

  always @(posedge clk) begin
    cov_select <= hop_user;
    bas_select <= hop_user[2];
  end

  always @(posedge clk) begin
    hop_rd_data <= mem_hop_rd_data;
    est_rdata <= mem_est_rdata;
    cov_rdata <= mem_cov_rdata[128*cov_select +: 128];
    bas_rdata <= mem_bas_rdata[128*bas_select +: 128];
  end

endmodule

// Subspace engine on real MAC lanes and the memories' read latency, checked bit-exactly against the model's vectors
`timescale 1ns/1ps
module csir_subspace_tb;

  parameter LANES = 4;
  localparam MAX_VECTORS = 8;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  // engine ports
  reg          start = 1'b0;
  wire         done;
  reg  [3:0]   user_exp = 4'd0;
  reg  [1:0]   hop_index = 2'd0;
  reg          user_valid = 1'b0;
  reg  [3:0]   user_seen = 4'd0;
  reg  [15:0]  cfg_delta = 16'd0;

  wire [LANES-1:0]    lane_valid;
  wire [2*LANES-1:0]  lane_op;
  wire [32*LANES-1:0] lane_a;
  wire [32*LANES-1:0] lane_b;
  wire [LANES-1:0]    lane_conj;
  wire [40*LANES-1:0] lane_preload_i;
  wire [40*LANES-1:0] lane_preload_q;
  wire [40*LANES-1:0] lane_acc_i;
  wire [40*LANES-1:0] lane_acc_q;
  wire                rsq_valid;
  wire [39:0]         rsq_x;
  wire                hop_rd_en;
  wire [6:0]          hop_rd_addr;
  wire                est_ce;
  wire                est_we;
  wire [7:0]          est_addr;
  wire [191:0]        est_wdata;
  wire                cov_ce;
  wire                cov_we;
  wire [7:0]          cov_addr;
  wire [127:0]        cov_wdata;
  reg  [127:0]        cov_rdata;
  wire                bas_ce;
  wire                bas_we;
  wire [7:0]          bas_addr;
  wire [127:0]        bas_wdata;
  reg  [127:0]        bas_rdata;
  wire                gs_w_valid;
  wire [4:0]          gs_w_bin;
  wire                gs_w_half;
  wire [127:0]        gs_w_data;

  csir_subspace #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .done           (done),
    .hop_user       (3'd6),
    .hop_index      (hop_index),
    .user_valid     (user_valid),
    .user_seen      (user_seen),
    .user_exp       (user_exp),
    .user_max_diag  (16'd0),
    .cfg_lambda     (16'h7800),
    .cfg_eps        (16'h0400),
    .cfg_delta      (cfg_delta),
    .half           (1'b0),
    .lane_valid     (lane_valid),
    .lane_op        (lane_op),
    .lane_a         (lane_a),
    .lane_b         (lane_b),
    .lane_conj      (lane_conj),
    .lane_preload_i (lane_preload_i),
    .lane_preload_q (lane_preload_q),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .tree_sum_i     (43'd0),
    .tree_sum_q     (43'd0),
    .rsq_valid      (rsq_valid),
    .rsq_x          (rsq_x),
    .rsq_out_valid  (1'b0),
    .rsq_m          (16'd0),
    .rsq_k          (6'd0),
    .rsq_zero       (1'b0),
    .hop_rd_en      (hop_rd_en),
    .hop_rd_addr    (hop_rd_addr),
    .hop_rd_data    (96'd0),
    .est_ce         (est_ce),
    .est_we         (est_we),
    .est_addr       (est_addr),
    .est_wdata      (est_wdata),
    .est_rdata      (192'd0),
    .est_grant      (1'b1),
    .cov_ce         (cov_ce),
    .cov_we         (cov_we),
    .cov_addr       (cov_addr),
    .cov_wdata      (cov_wdata),
    .cov_rdata      (cov_rdata),
    .bas_ce         (bas_ce),
    .bas_we         (bas_we),
    .bas_addr       (bas_addr),
    .bas_wdata      (bas_wdata),
    .bas_rdata      (bas_rdata),
    .gs_w_valid     (gs_w_valid),
    .gs_w_bin       (gs_w_bin),
    .gs_w_half      (gs_w_half),
    .gs_w_data      (gs_w_data)
  );

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      csir_mac_lane u_lane (
        .clk       (clk),
        .rst_n     (rst_n),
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

  // memories at the router's three-cycle read latency; the basis memory holds the user's 64 rows
  reg [127:0] cov_mem [0:255];
  reg [127:0] bas_mem [0:63];

  reg         cov_req_ce = 1'b0;
  reg         cov_req_we = 1'b0;
  reg [7:0]   cov_req_addr;
  reg [127:0] cov_req_wdata;
  reg [127:0] cov_macro_out;
  reg         bas_req_ce = 1'b0;
  reg         bas_req_we = 1'b0;
  reg [5:0]   bas_req_addr;
  reg [127:0] bas_req_wdata;

  always @(posedge clk) begin
    cov_req_ce <= cov_ce;
    cov_req_we <= cov_we;
    cov_req_addr <= cov_addr;
    cov_req_wdata <= cov_wdata;
    if (cov_req_ce) begin
      if (cov_req_we) begin
        cov_mem[cov_req_addr] <= cov_req_wdata;
      end
      cov_macro_out <= cov_mem[cov_req_addr];
    end else begin
      cov_macro_out <= {128{1'bx}};
    end
    cov_rdata <= cov_macro_out;
  end

  reg [127:0] bas_macro_out;

  always @(posedge clk) begin
    bas_req_ce <= bas_ce;
    bas_req_we <= bas_we;
    bas_req_addr <= bas_addr[5:0];
    bas_req_wdata <= bas_wdata;
    if (bas_req_ce) begin
      if (bas_req_we) begin
        bas_mem[bas_req_addr] <= bas_req_wdata;
      end
      bas_macro_out <= bas_mem[bas_req_addr];
    end else begin
      bas_macro_out <= {128{1'bx}};
    end
    bas_rdata <= bas_macro_out;
  end

  // W as it enters the Gram-Schmidt column registers, each bin half once
  reg [127:0] w_got [0:63];
  int         w_writes [0:63];

  always @(posedge clk) begin
    if (rst_n && gs_w_valid) begin
      w_got[{gs_w_bin, gs_w_half}] <= gs_w_data;
      w_writes[{gs_w_bin, gs_w_half}] <= w_writes[{gs_w_bin, gs_w_half}] + 1;
    end
  end

  // vectors
  reg [127:0] params [0:MAX_VECTORS];
  reg [127:0] cov_image [0:256*MAX_VECTORS-1];
  reg [127:0] basis [0:64*MAX_VECTORS-1];
  reg [127:0] expect_rows [0:64*MAX_VECTORS-1];

  // edges from the one that samples start to the one that samples done
  int run_cycles = 0;
  int done_cycles = 0;
  bit finished = 1'b0;

  always @(posedge clk) begin
    if (start) begin
      run_cycles <= 1;
      finished <= 1'b0;
    end else begin
      run_cycles <= run_cycles + 1;
    end
    if (done) begin
      done_cycles <= run_cycles;
      finished <= 1'b1;
    end
  end

  int errors = 0;
  int checks = 0;
  int vector = 0;
  bit busy = 1'b0;
  int cov_reads = 0;

  always @(posedge clk) begin
    if (rst_n && !busy) begin
      if ((lane_valid != 0) || (lane_op != 0) || (lane_a != 0) || (lane_b != 0) || (lane_conj != 0) || (lane_preload_i != 0) || (lane_preload_q != 0) || rsq_valid || (rsq_x != 0) || hop_rd_en || (hop_rd_addr != 0) || est_ce || est_we || (est_addr != 0) || (est_wdata != 0) || cov_ce || cov_we || (cov_addr != 0) || (cov_wdata != 0) || bas_ce || bas_we || (bas_addr != 0) || (bas_wdata != 0) || gs_w_valid || (gs_w_bin != 0) || gs_w_half || (gs_w_data != 0)) begin
        errors++;
        $display("FAIL: a shared output is not zero while idle at %0t", $time);
      end
    end
    if (rst_n && busy && (cov_we || bas_we || (bas_ce && (bas_addr[7:6] != 2'd0)) || est_ce || rsq_valid || hop_rd_en)) begin
      errors++;
      $display("FAIL: a memory access the engine must not make at %0t", $time);
    end
    if (rst_n && busy && cov_ce) begin
      cov_reads++;
    end
  end

  // Every hop reads the stored triangle: a row for each group of four upper
  // entries of a bin and each entry below it, and with two groups the second
  // bin's own upper rows.
  function automatic int expected_cov_reads();
    int groups = (LANES >= 8) ? 2 : 1;
    int reads = 0;
    for (int i = 0; i < 32; i += groups) begin
      for (int j = 0; j < 32; j++) begin
        if ((j / 8) >= (i / 8)) begin
          reads += ((j % 4) == 0) + ((groups == 2) && ((j % 4) == 1));
        end else begin
          reads += 1;
        end
      end
    end
    return 2 * reads;
  endfunction

  initial begin
    string folder;
    int count;
    int cycles;
    int flip;
    int entry_errors;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/engine_subspace";
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/cov.hex"}, cov_image);
    $readmemh({folder, "/basis.hex"}, basis);
    $readmemh({folder, "/expect.hex"}, expect_rows);
    count = params[0][31:0];
    if ((count < 1) || (count > MAX_VECTORS)) begin
      $fatal(1, "FAIL: no vectors read from %s", folder);
    end

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (vector = 0; vector < count; vector++) begin
      automatic bit [127:0] p = params[vector + 1];

      for (int r = 0; r < 256; r++) begin
        cov_mem[r] = cov_image[256*vector + r];
      end
      for (int r = 0; r < 64; r++) begin
        bas_mem[r] = basis[64*vector + r];
      end
      if ($value$plusargs("corrupt=%d", flip) && (flip == vector)) begin
        cov_mem[77][40] = !cov_mem[77][40];
        $display("corrupting covariance row 77 of vector %0d", vector);
      end

      for (int r = 0; r < 64; r++) begin
        w_writes[r] = 0;
        w_got[r] = {128{1'bx}};
      end

      cov_reads = 0;
      user_exp <= p[111:108];
      cfg_delta <= p[127:112];
      user_valid <= p[6];
      hop_index <= p[5:4];
      user_seen <= p[3:0];
      @(posedge clk);
      start <= 1'b1;
      busy <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      user_exp <= 4'bx;
      cfg_delta <= 16'bx;
      user_valid <= 1'bx;
      hop_index <= 2'bx;
      user_seen <= 4'bx;
      cycles = 1;
      do begin
        @(posedge clk);
        cycles++;
        if (cycles > 10000) begin
          $display("FAIL: vector %0d never finished", vector);
          $fatal(1, "FAIL: %s timed out", "engine");
        end
      end while (!finished);
      busy <= 1'b0;
      @(posedge clk);

      entry_errors = 0;
      for (int r = 0; r < 64; r++) begin
        for (int e = 0; e < 4; e++) begin
          checks++;
          if (w_got[r][32*e +: 32] !== expect_rows[64*vector + r][32*e +: 32]) begin
            errors++;
            entry_errors++;
            if (entry_errors <= 4) begin
              $display("FAIL: vector %0d W[%0d][%0d] = %h, expected %h", vector, r >> 1, 4*(r & 1) + e, w_got[r][32*e +: 32], expect_rows[64*vector + r][32*e +: 32]);
            end
          end
        end
        checks++;
        if (w_writes[r] != 1) begin
          errors++;
          $display("FAIL: vector %0d wrote bin %0d half %0d %0d times", vector, r >> 1, r & 1, w_writes[r]);
        end
        checks++;
        if (bas_mem[r] !== basis[64*vector + r]) begin
          errors++;
          $display("FAIL: vector %0d basis row %0d changed", vector, r);
        end
      end
      for (int r = 0; r < 256; r++) begin
        checks++;
        if (cov_mem[r] !== cov_image[256*vector + r]) begin
          errors++;
          $display("FAIL: vector %0d covariance row %0d changed", vector, r);
        end
      end
      checks++;
      if (cov_reads != expected_cov_reads()) begin
        errors++;
        $display("FAIL: vector %0d read %0d covariance rows, expected %0d", vector, cov_reads, expected_cov_reads());
      end
      $display("vector %0d: %0d cycles, hop %0d, seen %b, valid %0d, E %0d, delta %h, %0d wrong W entries", vector, done_cycles, p[5:4], p[3:0], p[6], p[111:108], p[127:112], entry_errors);
      repeat (3) @(posedge clk);
    end

    if (errors == 0) begin
      $display("PASS: csir_subspace LANES=%0d, %0d vectors, %0d checks", LANES, count, checks);
    end else begin
      $fatal(1, "FAIL: csir_subspace LANES=%0d, %0d errors in %0d checks", LANES, errors, checks);
    end
    $finish;
  end

endmodule

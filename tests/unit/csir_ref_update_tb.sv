// Reference transform on real MAC lanes, the memories' read latency and a model of the Q read port, checked bit-exactly against the model's vectors
`timescale 1ns/1ps
module csir_ref_update_tb;

  parameter LANES = 4;
  localparam MAX_VECTORS = 8;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  int errors = 0;
  int checks = 0;
  bit busy = 1'b0;

  // engine ports
  reg          start = 1'b0;
  wire         done;
  wire [4:0]   q_rd_bin;
  wire [255:0] q_rd_data;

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

  csir_ref_update #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .done           (done),
    .hop_user       (3'd6),
    .hop_index      (2'd2),
    .user_valid     (1'b1),
    .user_exp       (4'd0),
    .user_max_diag  (16'd0),
    .cfg_lambda     (16'h7800),
    .cfg_eps        (16'h0400),
    .cfg_delta      (16'h0040),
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
    .q_rd_bin       (q_rd_bin),
    .q_rd_data      (q_rd_data)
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

  // Q as the Gram-Schmidt engine's read port gives it: the bin is registered
  reg  [255:0] q_file [0:31];
  reg  [4:0]   q_bin_held = 5'd0;
  assign q_rd_data = q_file[q_bin_held];

  always @(posedge clk) begin
    q_bin_held <= q_rd_bin;
  end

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

  // Every basis row must be read for M before Q is written into it, and never after.
  bit row_read [0:63];
  bit row_written [0:63];
  int row_writes [0:63];

  always @(posedge clk) begin
    if (rst_n && busy && bas_ce) begin
      if (bas_we) begin
        if (!row_read[bas_addr[5:0]]) begin
          errors++;
          $display("FAIL: basis row %0d written before it was read", bas_addr[5:0]);
        end
        row_written[bas_addr[5:0]] = 1'b1;
        row_writes[bas_addr[5:0]]++;
      end else begin
        if (row_written[bas_addr[5:0]]) begin
          errors++;
          $display("FAIL: basis row %0d read after Q was written into it", bas_addr[5:0]);
        end
        row_read[bas_addr[5:0]] = 1'b1;
      end
    end
  end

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

  // vectors
  reg [31:0]  params [0:MAX_VECTORS];
  reg [127:0] bnew_rows [0:64*MAX_VECTORS-1];
  reg [127:0] bold_rows [0:64*MAX_VECTORS-1];
  reg [127:0] cov_before [0:256*MAX_VECTORS-1];
  reg [127:0] cov_after [0:256*MAX_VECTORS-1];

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


  always @(posedge clk) begin
    if (rst_n && !busy) begin
      if ((lane_valid != 0) || (lane_op != 0) || (lane_a != 0) || (lane_b != 0) || (lane_conj != 0) || (lane_preload_i != 0) || (lane_preload_q != 0) || rsq_valid || (rsq_x != 0) || (q_rd_bin != 0) || hop_rd_en || (hop_rd_addr != 0) || est_ce || est_we || (est_addr != 0) || (est_wdata != 0) || cov_ce || cov_we || (cov_addr != 0) || (cov_wdata != 0) || bas_ce || bas_we || (bas_addr != 0) || (bas_wdata != 0)) begin
        errors++;
        $display("FAIL: a shared output is not zero while idle at %0t", $time);
      end
    end
    if (rst_n && busy && ((bas_ce && (bas_addr[7:6] != 2'd0)) || (cov_ce && (cov_addr < 8'd160)) || est_ce || rsq_valid || hop_rd_en)) begin
      errors++;
      $display("FAIL: a memory access the engine must not make at %0t", $time);
    end
  end

  initial begin
    string folder;
    int count;
    int cycles;
    int flip;
    int row_errors;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_ref_update";
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/bnew.hex"}, bnew_rows);
    $readmemh({folder, "/bold.hex"}, bold_rows);
    $readmemh({folder, "/cov_before.hex"}, cov_before);
    $readmemh({folder, "/cov_after.hex"}, cov_after);
    count = params[0];
    if ((count < 1) || (count > MAX_VECTORS)) begin
      $fatal(1, "FAIL: no vectors read from %s", folder);
    end
    if (!$value$plusargs("corrupt=%d", flip)) begin
      flip = -1;
    end

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int vector = 0; vector < count; vector++) begin
      for (int r = 0; r < 256; r++) begin
        cov_mem[r] = cov_before[256*vector + r];
      end
      for (int r = 0; r < 64; r++) begin
        bas_mem[r] = bold_rows[64*vector + r];
        q_file[r >> 1][128*(r & 1) +: 128] = bnew_rows[64*vector + r];
        row_read[r] = 1'b0;
        row_written[r] = 1'b0;
        row_writes[r] = 0;
      end
      if (flip == vector) begin
        q_file[4][126] = !q_file[4][126];
        $display("corrupting Bnew row 8 of vector %0d", vector);
      end

      @(posedge clk);
      start <= 1'b1;
      busy <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      cycles = 1;
      do begin
        @(posedge clk);
        cycles++;
        if (cycles > 20000) begin
          $fatal(1, "FAIL: vector %0d never finished", vector);
        end
      end while (!finished);
      busy <= 1'b0;
      repeat (4) @(posedge clk);

      row_errors = 0;
      for (int r = 0; r < 256; r++) begin
        checks++;
        if (cov_mem[r] !== cov_after[256*vector + r]) begin
          errors++;
          row_errors++;
          if (row_errors <= 4) begin
            $display("FAIL: vector %0d covariance row %0d = %h, expected %h", vector, r, cov_mem[r], cov_after[256*vector + r]);
          end
        end
      end
      for (int r = 0; r < 64; r++) begin
        checks++;
        if (bas_mem[r] !== q_file[r >> 1][128*(r & 1) +: 128]) begin
          errors++;
          $display("FAIL: vector %0d basis row %0d = %h, expected Q %h", vector, r, bas_mem[r], q_file[r >> 1][128*(r & 1) +: 128]);
        end
        checks++;
        if (row_writes[r] != 1) begin
          errors++;
          $display("FAIL: vector %0d basis row %0d written %0d times", vector, r, row_writes[r]);
        end
      end
      $display("vector %0d: %0d cycles, %0d wrong covariance rows", vector, done_cycles, row_errors);
      repeat (3) @(posedge clk);
    end

    if (errors == 0) begin
      $display("PASS: csir_ref_update LANES=%0d, %0d vectors, %0d checks", LANES, count, checks);
    end else begin
      $fatal(1, "FAIL: csir_ref_update LANES=%0d, %0d errors in %0d checks", LANES, errors, checks);
    end
    $finish;
  end

endmodule

// Reference transform on real MAC lanes and basis registers, checked bit-exactly against the model's vectors
`timescale 1ns/1ps
module csir_ref_update_tb;

  parameter LANES = 8;
  localparam MAX_VECTORS = 8;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  // engine ports
  reg          start = 1'b0;
  wire         done;

  wire [LANES-1:0]    lane_valid;
  wire [2*LANES-1:0]  lane_op;
  wire [32*LANES-1:0] lane_a;
  wire [32*LANES-1:0] lane_b;
  wire [LANES-1:0]    lane_conj;
  wire [2*LANES-1:0]  lane_pshift;
  wire [40*LANES-1:0] lane_preload_i;
  wire [40*LANES-1:0] lane_preload_q;
  wire [40*LANES-1:0] lane_acc_i;
  wire [40*LANES-1:0] lane_acc_q;
  wire                rsq_valid;
  wire [39:0]         rsq_x;
  wire [4:0]          breg_row_addr;
  wire [2:0]          breg_col_addr;
  wire [255:0]        breg_row_data;
  wire [1023:0]       breg_col_data;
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
    .lane_pshift    (lane_pshift),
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
    .breg_row_addr  (breg_row_addr),
    .breg_col_addr  (breg_col_addr),
    .breg_row_data  (breg_row_data),
    .breg_col_data  (breg_col_data),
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
    .bas_rdata      (bas_rdata)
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
        .pshift    (lane_pshift[2*lane +: 2]),
        .preload_i (lane_preload_i[40*lane +: 40]),
        .preload_q (lane_preload_q[40*lane +: 40]),
        .acc_i     (lane_acc_i[40*lane +: 40]),
        .acc_q     (lane_acc_q[40*lane +: 40])
      );
    end
  endgenerate

  // Bold, loaded by the bench as the sequencer would
  reg         breg_wr_en = 1'b0;
  reg [5:0]   breg_wr_addr = 6'd0;
  reg [127:0] breg_wr_data = 128'd0;

  csir_basis_regs u_basis_regs (
    .clk      (clk),
    .scan_en  (1'b0),
    .wr_en    (breg_wr_en),
    .wr_addr  (breg_wr_addr),
    .wr_data  (breg_wr_data),
    .row_addr (breg_row_addr),
    .row_data (breg_row_data),
    .col_addr (breg_col_addr),
    .col_data (breg_col_data)
  );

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

  int errors = 0;
  int checks = 0;
  bit busy = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !busy) begin
      if ((lane_valid != 0) || (lane_op != 0) || (lane_a != 0) || (lane_b != 0) || (lane_conj != 0) || (lane_pshift != 0) || (lane_preload_i != 0) || (lane_preload_q != 0) || rsq_valid || (rsq_x != 0) || (breg_row_addr != 0) || (breg_col_addr != 0) || hop_rd_en || (hop_rd_addr != 0) || est_ce || est_we || (est_addr != 0) || (est_wdata != 0) || cov_ce || cov_we || (cov_addr != 0) || (cov_wdata != 0) || bas_ce || bas_we || (bas_addr != 0) || (bas_wdata != 0)) begin
        errors++;
        $display("FAIL: a shared output is not zero while idle at %0t", $time);
      end
    end
    if (rst_n && busy && (bas_we || (bas_ce && (bas_addr[7:6] != 2'd0)) || (cov_ce && (cov_addr < 8'd160)) || est_ce || rsq_valid || hop_rd_en)) begin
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
        bas_mem[r] = bnew_rows[64*vector + r];
      end
      if (flip == vector) begin
        bas_mem[9][126] = !bas_mem[9][126];
        $display("corrupting Bnew row 9 of vector %0d", vector);
      end

      // Bold into the registers, one memory row per cycle. The writes change on
      // the falling edge, because the registers' clock gates delay the rising one.
      for (int r = 0; r < 64; r++) begin
        @(negedge clk);
        breg_wr_en <= 1'b1;
        breg_wr_addr <= r[5:0];
        breg_wr_data <= bold_rows[64*vector + r];
      end
      @(negedge clk);
      breg_wr_en <= 1'b0;
      breg_wr_data <= {128{1'bx}};
      @(posedge clk);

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
        if (bas_mem[r] !== bnew_rows[64*vector + r] && (flip != vector)) begin
          errors++;
          $display("FAIL: vector %0d basis row %0d changed", vector, r);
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

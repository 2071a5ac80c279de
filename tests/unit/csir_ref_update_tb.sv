// Reference transform on real MAC lanes, the memories' read latency and a model of the Q read port, checked bit-exactly against the model's vectors
`timescale 1ns/1ps
module csir_ref_update_tb;

  parameter LANES = 4;
  localparam MAX_VECTORS = 80;
  // the longest a tracked hop may take at four lanes
  localparam TRACKED_BUDGET = 2447;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  int errors = 0;
  int checks = 0;
  bit busy = 1'b0;

  // engine ports
  reg          start = 1'b0;
  wire         done;
  reg  [1:0]   hop_index = 2'd0;
  reg          user_valid = 1'b0;
  reg  [3:0]   user_seen = 4'd0;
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
  reg  [191:0]        est_rdata;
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
    .hop_index      (hop_index),
    .user_valid     (user_valid),
    .user_seen      (user_seen),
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
    .est_rdata      (est_rdata),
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
  reg [191:0] est_mem [0:255];
  reg [127:0] bas_mem [0:63];

  reg         cov_req_ce = 1'b0;
  reg         cov_req_we = 1'b0;
  reg [7:0]   cov_req_addr;
  reg [127:0] cov_req_wdata;
  reg [127:0] cov_macro_out;
  reg         est_req_ce = 1'b0;
  reg         est_req_we = 1'b0;
  reg [7:0]   est_req_addr;
  reg [191:0] est_req_wdata;
  reg [191:0] est_macro_out;
  reg         bas_req_ce = 1'b0;
  reg         bas_req_we = 1'b0;
  reg [5:0]   bas_req_addr;
  reg [127:0] bas_req_wdata;
  reg [127:0] bas_macro_out;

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

  always @(posedge clk) begin
    est_req_ce <= est_ce;
    est_req_we <= est_we;
    est_req_addr <= est_addr;
    est_req_wdata <= est_wdata;
    if (est_req_ce) begin
      if (est_req_we) begin
        est_mem[est_req_addr] <= est_req_wdata;
      end
      est_macro_out <= est_mem[est_req_addr];
    end else begin
      est_macro_out <= {192{1'bx}};
    end
    est_rdata <= est_macro_out;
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

  // the mode of the running vector, for the access checks
  bit [3:0] earlier_bins;
  bit       full_mask;

  // Every basis row of a bin measured before the hop must be read for M before Q is
  // written into it, and no row is read after.
  bit row_read [0:63];
  bit row_written [0:63];
  int row_writes [0:63];

  always @(posedge clk) begin
    if (rst_n && busy && bas_ce) begin
      if (bas_we) begin
        if (earlier_bins[bas_addr[5:4]] && !row_read[bas_addr[5:0]]) begin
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

  // vectors: params {tracked, 1'b0, valid, mask[3:0], hop index[1:0]}
  reg [31:0]  params [0:MAX_VECTORS];
  reg [127:0] bnew_rows [0:64*MAX_VECTORS-1];
  reg [127:0] bold_rows [0:64*MAX_VECTORS-1];
  reg [127:0] cov_before [0:256*MAX_VECTORS-1];
  reg [127:0] cov_after [0:256*MAX_VECTORS-1];
  reg [191:0] est_before [0:256*MAX_VECTORS-1];
  reg [191:0] est_after [0:256*MAX_VECTORS-1];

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
    if (rst_n && busy) begin
      // the user's basis rows, the reference rows, and the record's hop row
      // of each antenna or the two target rows after it
      if ((bas_ce && (bas_addr[7:6] != 2'd0)) || rsq_valid || hop_rd_en || (cov_ce && (cov_addr < 8'd160))) begin
        errors++;
        $display("FAIL: a memory access the engine must not make at %0t", $time);
      end
      if (est_ce && !est_we && (est_addr[1:0] != hop_index)) begin
        errors++;
        $display("FAIL: estimates row %0d read, not a row of hop index %0d, at %0t", est_addr, hop_index, $time);
      end
      if (est_we && (full_mask || ((est_addr[1:0] != hop_index + 2'd1) && (est_addr[1:0] != hop_index + 2'd2)))) begin
        errors++;
        $display("FAIL: estimates row %0d written at %0t", est_addr, $time);
      end
      if ((cov_we && !full_mask) || (cov_ce && (earlier_bins == 4'd0))) begin
        errors++;
        $display("FAIL: reference row %0d %s at %0t", cov_addr, cov_we ? "written" : "read", $time);
      end
      if (bas_ce && !bas_we && !earlier_bins[bas_addr[5:4]]) begin
        errors++;
        $display("FAIL: basis row %0d read, not a bin measured before the hop, at %0t", bas_addr, $time);
      end
    end
  end

  initial begin
    string folder;
    int count;
    int cycles;
    int flip;
    int flip_q;
    int row_errors;
    int tracked_longest;
    int tracked;
    bit [3:0] mask;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_ref_update";
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/bnew.hex"}, bnew_rows);
    $readmemh({folder, "/bold.hex"}, bold_rows);
    $readmemh({folder, "/cov_before.hex"}, cov_before);
    $readmemh({folder, "/cov_after.hex"}, cov_after);
    $readmemh({folder, "/est_before.hex"}, est_before);
    $readmemh({folder, "/est_after.hex"}, est_after);
    count = params[0];
    if ((count < 1) || (count > MAX_VECTORS)) begin
      $fatal(1, "FAIL: no vectors read from %s", folder);
    end
    // A flipped bit of one vector's record sample or Q entry must fail it.
    if (!$value$plusargs("corrupt=%d", flip)) begin
      flip = -1;
    end
    if (!$value$plusargs("corrupt_q=%d", flip_q)) begin
      flip_q = -1;
    end
    tracked_longest = 0;
    tracked = 0;

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int vector = 0; vector < count; vector++) begin
      hop_index <= params[vector + 1][1:0];
      user_seen <= params[vector + 1][5:2];
      user_valid <= params[vector + 1][6];
      mask = params[vector + 1][6] ? params[vector + 1][5:2] : 4'd0;
      earlier_bins = mask & ~(4'd1 << params[vector + 1][1:0]);
      full_mask = ((mask | (4'd1 << params[vector + 1][1:0])) == 4'hf);
      for (int r = 0; r < 256; r++) begin
        cov_mem[r] = cov_before[256*vector + r];
        est_mem[r] = est_before[256*vector + r];
      end
      for (int r = 0; r < 64; r++) begin
        bas_mem[r] = bold_rows[64*vector + r];
        q_file[r >> 1][128*(r & 1) +: 128] = bnew_rows[64*vector + r];
        row_read[r] = 1'b0;
        row_written[r] = 1'b0;
        row_writes[r] = 0;
      end
      if (flip == vector) begin
        est_mem[4*5 + params[vector + 1][1:0]][24*3 + 10] = !est_mem[4*5 + params[vector + 1][1:0]][24*3 + 10];
        $display("corrupting a record sample of antenna 5 in vector %0d", vector);
      end
      if (flip_q == vector) begin
        q_file[8*params[vector + 1][1:0] + 2][5] = !q_file[8*params[vector + 1][1:0] + 2][5];
        $display("corrupting Q at bin %0d of vector %0d", 8*params[vector + 1][1:0] + 2, vector);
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
        checks++;
        if (est_mem[r] !== est_after[256*vector + r]) begin
          errors++;
          row_errors++;
          if (row_errors <= 4) begin
            $display("FAIL: vector %0d estimates row %0d = %h, expected %h", vector, r, est_mem[r], est_after[256*vector + r]);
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
        checks++;
        if (earlier_bins[r >> 4] && !row_read[r]) begin
          errors++;
          $display("FAIL: vector %0d basis row %0d of a bin measured before was never read", vector, r);
        end
      end
      if (params[vector + 1][8]) begin
        tracked++;
        if (done_cycles > tracked_longest) begin
          tracked_longest = done_cycles;
        end
        checks++;
        if ((LANES == 4) && (done_cycles > TRACKED_BUDGET)) begin
          errors++;
          $display("FAIL: vector %0d, a tracked hop, took %0d cycles, over %0d", vector, done_cycles, TRACKED_BUDGET);
        end
      end
      $display("vector %0d (hop index %0d, mask %b, valid %0d): %0d cycles, %0d wrong rows", vector,
               params[vector + 1][1:0], params[vector + 1][5:2], params[vector + 1][6], done_cycles, row_errors);
      repeat (3) @(posedge clk);
    end

    $display("longest of %0d tracked hops: %0d cycles", tracked, tracked_longest);
    if (errors == 0) begin
      $display("PASS: csir_ref_update LANES=%0d, %0d vectors, %0d checks", LANES, count, checks);
    end else begin
      $fatal(1, "FAIL: csir_ref_update LANES=%0d, %0d errors in %0d checks", LANES, errors, checks);
    end
    $finish;
  end

endmodule
